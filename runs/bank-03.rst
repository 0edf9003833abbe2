bank-03: sign-off timing of the bank
====================================

Sign-off's timing groups (``--only slack,clocks,electrical``) were run on the ECO layout of bank-02.
Functional setup and hold passed; two items failed::

  fail hold/shift/FF: -0.023183 ns (at least 0), scan_in[2] to u_seg_buffer.beat_hold[42]$_DFFE_PP_/SI;
       326 of 6289 endpoints miss, by 4.079 ns in all
  fail port_buffers: 13 ports meet logic with no buffer or pad between: abort, cfg_tap1[5], dec_rvalid, ...

Shift hold
   The layout repairs hold in functional mode only, where the inputs had an early budget of 60 ps.
   In shift mode the scan inputs come from the tester with an early budget of 0, so the pin-edge
   registers missed hold there by up to 23 ps. The functional early budget is now 0 as well, which
   covers both modes.

Port buffers
   The placement stage now puts a buffer on every port before its repairs.

=================  ==========  ==========
                   bank-02     bank-03
=================  ==========  ==========
sign-off setup     +63.6 ps    +59.7 ps
sign-off hold      -23.2 ps    +3.1 ps
electrical         12 of 13    13 of 13
clocks             10 of 10    10 of 10
cells              18,042      19,160
=================  ==========  ==========

The other sign-off groups were not run: the configuration has no port entries for the bank yet, so
its ``sdc`` check cannot pass, and there is no GDS.
