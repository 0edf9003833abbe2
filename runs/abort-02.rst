abort-02: ECO 2 in metal only, release 1.5
==========================================

The stage with the planned taps (plan, *ECO 2 in metal only*) on release 1.4's routed spare top,
``make VARIANT=spare abort-final`` at eight threads. It ran clean on its first run with these taps
and takes about 8 s:

::

  eco: spare_u_host_u_regs_SDFHx1_1 joins the chain after u_host.u_regs.cfg_cov12\[9\]$_SDFFE_PP0P_,
       before u_host.u_regs.segments\[4\]$_SDFFE_PP1P_
  eco: 21 nets touched, plan in .../8_abort_edit.routes
  eco: 15953 nets held as special wire, 14 routed whole, 7 completed
  [INFO GRT-0014] Routed nets: 21
  [INFO DRT-0199]   Number of violations = 0.
  splice: 14 nets routed whole, 7 completed, wiring statements 315 before and 859 after
  eco: 0 wiring faults
  changed nets: 21 of 15974, 21 planned, 9 new

Two builds, one in another folder, gave the same DEF (md5 ``9de32602282c…``) and netlist. Sign-off's first full run of ``rcb_top_abort`` failed one item: the design check
allows at most twelve bench runs, and the patched bench had a thirteenth for the abort flag. The flag's
checks now run first in the ``ldpc`` run, and ``design`` and ``bench`` pass.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.4
     - release 1.5
   * - cells; [frozen] added, removed, resized, moved
     - 14,362
     - 14,362; 0, 0, 0, 0
   * - spares used
     - none
     - 8 gates, 1 flop
   * - nets rerouted ([frozen])
     - 
     - 21, 9 of them new
   * - layers changed (GDS layer report)
     - 
     - M2, V1, V2, M3, V3, M4
   * - setup at SS, func (sign-off)
     - +101.6 ps
     - +101.5 ps
   * - hold at FF (sign-off)
     - +13.5 ps
     - +13.5 ps
   * - hold on the new chain links, shift, FF
     - 
     - +25.5 ps in, +36.2 ps out
   * - power on the workload at TT
     - 143.199 mW
     - 143.2 mW
   * - logic power (goal at most 4.5629 mW)
     - 4.513 mW
     - 4.513 mW
   * - top chain 16
     - 816 flops
     - 817 flops, inverted

The hold figures on the links are the endpoint report's (flow extraction, no OCV). The layer report
finds the M1 geometry unchanged (82 via cells with M1 pads differ, all inside existing M1), and V4, M5
to M9, V5 to V9 and every base layer identical:

::

   20/0    M2    1458432    1458501   changed, XOR 0.3318 um2 in 282 polygons
   21/0    V1    6873831    6873841   changed, XOR 0.0266 um2 in 82 polygons
   30/0    M3    1071301    1071530   changed, XOR 3.7322 um2 in 323 polygons
   40/0    M4     475956     476125   changed, XOR 1.2086 um2 in 187 polygons
   45/0    V4     180148     180148   same
   50/0    M5     258247     258247   same
  changed layers: M2, V1, V2, M3, V3, M4 (6 of 44, 77.1 s)

Endpoints of the touched nets
-----------------------------

``make VARIANT=spare abort-endpoint-report`` times every endpoint in the fan-out of every touched net,
one corner a session, before and after (worst slack in ps over the endpoints that exist in both, then
over the endpoints that only the fix reaches; tie nets reach none):

::

                                   func setup SS          func hold SS          func hold FF        shift setup SS         shift hold SS         shift hold FF
  design                          101.9 -> 101.9          46.0 -> 46.0          14.8 -> 14.8      5407.5 -> 5407.4          46.0 -> 46.0          14.8 -> 14.8
  _00259_ (3)                     478.0 -> 473.7          92.2 -> 93.7          35.9 -> 36.4      9216.9 -> 9178.2          92.2 -> 93.7          35.9 -> 36.4
    new ends (1)                          1072.3                  70.8                  25.5                9822.3                  70.8                  25.5
  _00402_ (7)                     416.9 -> 415.5         74.5 -> 116.0          26.4 -> 48.4      9166.9 -> 9165.5         74.5 -> 116.0          26.4 -> 48.4
    new ends (1)                           707.9                 122.8                  51.4                9423.5                 122.8                  51.4
  _03683_ (439)                   295.0 -> 295.0          67.0 -> 67.0          23.7 -> 23.7      9158.4 -> 9099.6          67.0 -> 67.0          23.7 -> 23.7
    new ends (1)                           707.9                 122.8                  51.4                9423.5                 122.8                  51.4
  _03949_ (32)                    423.0 -> 351.8          87.8 -> 87.8          34.1 -> 34.1      9173.0 -> 9099.6          87.8 -> 87.8          34.1 -> 34.1
  _04006_ (11)                    495.1 -> 491.3          80.0 -> 80.0          30.3 -> 30.3      9245.1 -> 9241.3          80.0 -> 80.0          30.3 -> 30.3
    new ends (2)                           351.8                 106.2                  43.2                9099.6                 106.2                  43.2
  _04098_ (1)                     431.4 -> 351.8        106.0 -> 106.2          43.2 -> 43.2      9181.4 -> 9099.6        106.0 -> 106.2          43.2 -> 43.2
  _04279_ (149)                   408.4 -> 405.8          80.0 -> 80.0          30.3 -> 30.3      9158.4 -> 9155.8          80.0 -> 80.0          30.3 -> 30.3
    new ends (1)                           707.9                 122.8                  51.4                9423.5                 122.8                  51.4
  _09919_ (1)                     733.0 -> 618.5        187.1 -> 249.4         80.4 -> 111.0      9545.9 -> 9439.6        187.1 -> 249.4         80.4 -> 111.0
    new ends (1)                           707.9                 122.8                  51.4                9423.5                 122.8                  51.4
  eco2_abort (0)                          - -> -                - -> -                - -> -                - -> -                - -> -                - -> -
    new ends (3)                           351.8                  94.1                  36.2                9099.6                  94.1                  36.2
  eco2_abort_next_n (0)                   - -> -                - -> -                - -> -                - -> -                - -> -                - -> -
    new ends (1)                           707.9                 122.8                  51.4                9423.5                 122.8                  51.4
  eco2_clear_n (0)                        - -> -                - -> -                - -> -                - -> -                - -> -                - -> -
    new ends (1)                           707.9                 122.8                  51.4                9423.5                 122.8                  51.4
  eco2_error_write_n (0)                  - -> -                - -> -                - -> -                - -> -                - -> -                - -> -
    new ends (1)                           707.9                 122.8                  51.4                9423.5                 122.8                  51.4
  eco2_hold (0)                           - -> -                - -> -                - -> -                - -> -                - -> -                - -> -
    new ends (1)                           707.9                 122.8                  51.4                9423.5                 122.8                  51.4
  eco2_keep_n (0)                         - -> -                - -> -                - -> -                - -> -                - -> -                - -> -
    new ends (1)                           707.9                 122.8                  51.4                9423.5                 122.8                  51.4
  eco2_read_abort (0)                     - -> -                - -> -                - -> -                - -> -                - -> -                - -> -
    new ends (1)                           351.8                 106.2                  43.2                9099.6                 106.2                  43.2
  eco2_read_abort_n (0)                   - -> -                - -> -                - -> -                - -> -                - -> -                - -> -
    new ends (1)                           351.8                 106.2                  43.2                9099.6                 106.2                  43.2
  eco2_read_bit (0)                       - -> -                - -> -                - -> -                - -> -                - -> -                - -> -
    new ends (1)                           351.8                 106.2                  43.2                9099.6                 106.2                  43.2
  net2143 (25)                    469.6 -> 466.7        180.7 -> 182.1          84.7 -> 85.6                - -> -                - -> -                - -> -
    new ends (1)                           467.6                 190.2                  88.6                     -                     -                     -
  RESULT endpoints: 18 touched nets reach timed endpoints; largest loss at a released endpoint 114.5 ps, at u_write_bus.abort$_SDFF_PP0_/D (func slow, setup)

The largest loss at a released endpoint is at ``u_write_bus.abort``'s ``D``, 733.0 to 618.5 ps, from
the 47 um branch that ``_09919_``'s NOR2x1 now drives to the flop's cluster; ``read_data[10]`` loses
79.6 ps to the new OR2 and its 28 um wire (431.4 to 351.8 ps). The level's worst paths do not move.

Checks
------

* Sign-off's ``equiv`` and ``rtl`` proved all 2,529 registers with no setting, the spare flop paired
  with ``error_abort`` through its complement. The project's own equivalence run
  (``make VARIANT=spare abort-equiv``) gave no answer: in its power-up mode it found no relation
  between the registers (exit 2), naming the 25 unused spare flops as registers without a partner, and
  with the resets named and held 20 cycles it ran out of its ten-minute budget (exit 2). With
  ``polarity: either`` it refuses the job, because that setting wants registers paired one to one.
  It is an unmet project check; it is not part of ``make signoff``.
* ``check-scan`` on the ECO'd top: 20 chains of 78 to 870 flops shift 128 bits through; chain 16 has
  817 flops and arrives inverted; the used spare flop is on chain 16. With a used list that names one
  more spare flop it fails (``1 scan flops on no chain``), and without the list it fails (``1 spare
  flops on a chain``).
* ``check-spares`` with the used list: 9 used, every used input off the tie nets and every used output
  driving, every other spare as in release 1.4; reach 23.7 um over all spares and 23.9 um over the
  unused ones (``OR2x2``, to ``u_window.done_q[1]``); the ``hclk`` flops at 54.3 um.
* ``check-fourstate`` on the patched RTL: 254 ``clk`` and 124 ``hclk`` cycles, 0 unknown.
* ``check-outline`` and ``check-slvt`` as release 1.4 (SLVT 3.5% and 0.7%).
* Antennas: the kit has no antenna rules in sign-off, so only the router's own cure judged the new
  wires; it needed no bridge.

Not run here: the bank, which is release 1.4's and untouched.

Clean-checkout sign-off
-----------------------

``make signoff`` from a clone with an empty ``build/`` and ``HOME`` exited 0 in 6,840 s with SIGNOFF PASS
for ``rcb_bank`` (29 passed), ``rcb_top`` (30), ``rcb_top_floor`` (31), ``rcb_bank_900`` (30),
``rcb_top_900`` (31), ``rcb_bank_lp`` (30), ``rcb_top_lp`` (31), ``rcb_bank_spare`` (30),
``rcb_top_spare`` (31) and ``rcb_top_abort`` (31), and every project check passed on every top, the
ECO'd top's ten among them:

::

  signoff-abort      pass  SIGNOFF PASS rcb_top_abort: 31 passed;  not applicable: antenna, rebuilt, faults
  abort-check-scan   pass  scan rcb_top: 20 chains of 78 to 870 flops shift 128 bits through
  abort-check-flat-timing pass  flat timing: setup WNS 81.6 ps (func ss), hold WNS 12.0 ps (func ff)
  abort-check-ir-split pass  ir split: rcb_bank 0.42%, rcb_top 1.68%
  abort-check-spares pass  ... 9 used, reach 23.7 um over all spares and 23.9 um over unused

The clone was made at ``fb46eff`` and fast-forwarded twice while it ran: to ``2faea72`` (the final
session's supply-port order) after release 1.4's layouts and before any ECO 2 stage, and to
``7ca1fa9`` (this record's sign-off rows, documents and the picture target) during the first
configuration's sign-off, before any ECO 2 sign-off. Neither step changes a file that a released
layout reads, so release 1.5 is ``7ca1fa9``. Its ten final DEFs have the same SHA-256 sums as this
session's builds: release 1.0 ``8ee090c7…`` and ``f516bf0e…``, 1.1 ``5fb894de…``, 1.2 ``689885d0…`` and
``92a142e8…``, 1.3 ``4de0ba4b…`` and ``ab8ae3ed…``, 1.4 ``da27125d…`` and ``e4b36689…``, and 1.5's top
``a2a51fb5…``.

CI in a fresh clone with an empty ``HOME`` passed 32 of 32 steps, but in 1,687 s, beside the clean
sign-off above for its whole run; it was not run alone, so its time alone is not measured here
(release 1.4's 28 steps took 1,152 s alone). ``signoff run signoff/rcb_top_abort.toml --release``, run in this session's build after the clean
sign-off, passed: ``SIGNOFF PASS rcb_top_abort: 31 passed; not applicable: antenna, rebuilt, faults``,
with ``record`` 21 of 21 figures within 2% of ``runs/signoff.csv``.
