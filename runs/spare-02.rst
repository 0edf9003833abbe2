spare-02: sign-off of release 1.4
=================================

The release builds are bank-spare-01 and top-spare-01 (spare-01). ``make VARIANT=spare signoff-all
SIGNOFF_ARGS=--record`` signed both off in this session's build and wrote their rows of
``runs/signoff.csv``; ``signoff run --release`` then passed on both configurations:

::

  signoff-bank       pass  SIGNOFF PASS rcb_bank_spare: 29 passed;  not applicable: antenna, rebuilt, levels, faults, record
  signoff-top        pass  SIGNOFF PASS rcb_top_spare: 30 passed;  not applicable: antenna, rebuilt, faults, record
  check-scan         pass  scan rcb_bank: 4 chains of 870 to 870 flops shift 128 bits through; scan rcb_top: 20 chains of 78 to 870 flops shift 128 bits through
  check-fourstate    pass  four-state: 254 clk and 124 hclk cycles watched, 0 unknown, 8 drain responses, 12 LDPC beats
  check-flat-timing  pass  flat timing: setup WNS 81.6 ps (func ss), hold WNS 12.0 ps (func ff)
  check-slvt         pass  slvt: rcb_bank 3.5%, rcb_top 0.7%
  check-outline      pass  outline: bank utilization 54.1%, aspect 1.119, channels 11.98, 11.98 um, layers held
  check-ir-split     pass  ir split: rcb_bank 0.42%, rcb_top 1.68%
  check-spares       pass  spares bank: pass, 21 clusters, 294 gates, 27 flops, 42 ties, reach 20.3 um; spares top: pass, 18 clusters, 252 gates, 26 flops, 36 ties, reach 23.7 um

  SIGNOFF PASS rcb_bank_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults     (--release)
  SIGNOFF PASS rcb_top_spare: 31 passed; not applicable: antenna, rebuilt, faults              (--release)

From a clean checkout of commit ``526070c`` (empty ``build/`` and ``HOME``), ``make signoff`` exited 0 in
6,336 s with SIGNOFF PASS for ``rcb_bank`` (29 passed), ``rcb_top`` (30), ``rcb_top_floor`` (31),
``rcb_bank_900`` (30), ``rcb_top_900`` (31), ``rcb_bank_lp`` (30), ``rcb_top_lp`` (31),
``rcb_bank_spare`` (30) and ``rcb_top_spare`` (31), and every project check passed on every top,
``check-spares`` on the spare build among them. CI ran beside it for its first 34 minutes. Its nine
final DEFs have the same SHA-256 sums as the releases (release 1.0's bank ``8ee090c7…`` and top
``f516bf0e…``, release 1.1's top after ECO 1 ``5fb894de…``, release 1.2's ``689885d0…`` and
``92a142e8…``, release 1.3's ``4de0ba4b…`` and ``ab8ae3ed…``) and as this session's spare builds
(``da27125d…`` and ``e4b36689…``), and its spare runs gave the same figures. Before the clean run,
this session's build had rebuilt the seven released layouts with the spare flow in place, and each
came out byte for byte as released.

Goals: ``logic_power_mw`` 3.3166 (at most 3.3407) in the bank and 4.5127 (at most 4.5629) at the top;
die area 18,882 um2 (18,500 to 18,900) and the top's at most 103,000. ``frozen`` reports no change to
ports, pins, pin order and outline at both levels against release 1.0's routed DEFs.

Timing
------

================================  ==============================  ==============================
worst slack                       bank 1.4                        top 1.4
================================  ==============================  ==============================
setup at SS                       +83.8 ps, ``scan_mode`` to      +101.6 ps, ``scan_en`` to the
                                  ``rec_addr[2]``                 front end's ``ahb_hresp`` flop
setup at TT, FF                   +191.4, +245.7 ps               +269.3, +347.5 ps
hold at SS, TT                    +36.7, +22.2 ps                 +40.0, +24.5 ps
hold at FF                        +11.5 ps, a scan link into      +13.5 ps, ``ahb_hwdata[1]`` to
                                  ``beat_segment[4]``             ``write_data[1]``
port-register skew (clk, SS)      8.5 ps of 62.5                  21.5 ps of 62.5
flat, setup (SS) and hold (FF)    +81.6 ps, +12.0 ps
================================  ==============================  ==============================

Release 1.3 had +64.0 ps and +11.5 ps in the bank and +165.3 ps and +13.1 ps at the top. The bank
keeps more than the +10 ps of review G3.

Hand-off
--------

``make handoff VARIANT=spare`` writes ``build/spare/handoff/`` with ``RELEASE`` reading "release 1.4
(low-power build at 800 MHz with spare cells)". The LEF of both levels, both modes' constraints of
both levels, the three budget files and the seven pin files are byte for byte those of release 1.0's
and release 1.3's hand-off. GDS, netlists, SPEF and Liberty are new.

Mutants
-------

The spare configurations draw as the low-power ones: 26 of 30 and 14 of 20 caught in the bank, 26 of
30 and 17 of 20 at the top. The spares are not in the RTL, so no mutant reaches them.

CI
--

A fresh clone of commit ``526070c`` ran ``.ci/run`` with no ``HOME`` and ``THREADS=4`` beside the clean
sign-off above: 28 of 28 steps passed in 2,029 s, the four new spare steps among them (``spare-lock``
15 s, ``spare-bank-flow`` 26 s, ``spare-bank-early`` 66 s, ``spare-floorplan-check`` 12 s). That time
is not CI's own, since the sign-off shared the machine. A second fresh clone of ``6f6f2a7`` then ran it
alone at the default eight threads: 28 of 28 in 1,152 s, within the 20-minute aim, with the spare steps
taking 11, 22, 55 and 10 s.

Not checked
-----------

No fix was made with the spares. The recipes of the plan's table, a chain link's hold and a metal-only
stage are the next release's work. The SRAMs' figures rest on their typical-only views, so every path
and power through them is an estimate.
