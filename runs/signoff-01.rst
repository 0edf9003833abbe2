signoff-01: first whole sign-off of both levels
===============================================

Both levels were run whole at four lanes on the final layouts (bank-05, top-06), the bank first and
then the top with the bank's views, ``signoff run signoff/rcb_{bank,top}.toml --record``. Verdicts::

  SIGNOFF OPEN rcb_bank (not signed off): 26 passed; open: mutants
  SIGNOFF OPEN rcb_top (not signed off): 28 passed; open: levels

The top's only open item is ``levels``, which repeats the bank's open mutant draw. Every layout,
timing, power, decks, equivalence and function check passed at both levels.

=========================  ===================  ===================
figure                     rcb_bank             rcb_top
=========================  ===================  ===================
setup slack (SS)           +46.1 ps             +138.3 ps
hold slack (SS, FF)        +11.0 ps             +9.6 ps
clock skew / port skew     15.8 / 9.2 ps        19.3 / 10.5 ps
clock slew (TT)            27.6 ps              38.3 ps
static IR drop             0.42%                1.63%
power (workload)           31.1 mW              140.1 mW (banks included)
utilization                54.6%                81.0%
synthesized cells          21,820               9,522 (96,776 over all levels)
router violations          0                    0
drc, lvs                   pass, pass           pass, pass
mutants                    24/30, 13/20 (open)  pass
=========================  ===================  ===================

Fixes that these runs asked for before the final pair (each run in its own folder):

* The top's reset crossing check found the raw ``rst_n`` reaching every reset register in the
  functional mode (``rst_n reaches u_bank0.rst_n, which is no flip-flop ... and 365 more``).
  Synthesis had rebuilt the scan bypass mux as an OA222 with a consensus term, a path around
  ``scan_mode`` that case analysis cannot cut. The bypass is now an inverter and an AO22 kept through
  synthesis; crossings then passed.
* The bank's structure check found ``scan_mode`` unread. The bank's reset register is now bypassed
  in scan mode, as every synchronized reset is.
* The bank's bench did not build (``Cannot find file containing module: 'fakeram_256x64'``): the top's
  RTL and the two top macros' models joined the bank's bench files.
* The top's unread upper address bits got an ``[[allow]]`` entry and the register crossing its
  ``[[crossing]]`` entries.
* The mutant runs first failed with no mutant on: Yosys read a whole-word write followed by a
  variable part-select write in the combine unit as zeros around the new field. Per-field selects
  fixed it.

Unchecked here: the top DRC ran on 211 of the die's 1,054 windows as sign-off draws them, and
fakeram macros are black boxes taken from their LEF pins.
