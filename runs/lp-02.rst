lp-02: the low-power top (top-lp-01 to top-lp-05)
==================================================

The top's logic power on the workload was 5.070 mW in release 1.1 (``rcb_top_floor``: 145.407 mW, of
which 140.337 mW are the four banks at their own run's figure and the two SRAMs), and the goal is
4.563 mW or less, 0.507 mW down. Every top here is built on the low-power bank (lp-01, bank-lp-07), at
eight threads, and measured by sign-off's ``power`` check with an ``--out`` of its own.

Attempts
--------

===================================  =========  =========  =========  =========  =========
mW                                   release    16 bits    weight 1   weight 1,  weight 10
                                     1.1                              power test
===================================  =========  =========  =========  =========  =========
run                                  eco-01     top-lp-02  top-lp-03  top-lp-04  top-lp-05
synthesized gates (bits)             2          38 (544)   51 (653)   51 (653)   26 (653)
flops                                2.432      1.956      1.866      1.861      1.864
clock tree buffers                   1.017      0.959      0.936      0.957      0.877
clock gates                          0.008      0.038      0.046      0.043      0.026
repair buffers                       0.762      0.861      0.850      0.848      0.839
datapath                             0.402      0.377      0.396      0.357      0.381
port buffers                         0.353      0.367      0.357      0.372      0.356
hold cells                           0.096      0.099      0.119      0.130      0.133
(count)                              (959)      (2,120)    (1,611)    (1,940)    (1,871)
logic                                5.070      4.657      4.571      4.567      4.477
change                                          -8.1%      -9.8%      -9.9%      -11.7%
===================================  =========  =========  =========  =========  =========

1. Gates for enables of 16 bits or more, as in the bank (top-lp-02, 4.657 mW). The top's idle flops
   mostly load every cycle with no enable (``u_rec_mem``'s captures of the banks' record requests, the
   hub registers), so only 544 of its 1,954 free flops got a gate. top-lp-01 was the same build with
   downsizing on the routed database, which changed no cell ("0 | 0 | 0 ... final"); it was not
   measured.
2. Synthesis weighted by power at 1 on the top bench's workload ports (top-lp-03, 4.571 mW): 51 gates
   over 653 bits, the register file's small sets included. The layout tool's power test on random
   port activity on top of it gave 4.567 mW (top-lp-04), within what a new placement moves, and was
   not kept.
3. The weight at 10 (top-lp-05, 4.477 mW). The top's logic fills under 2% of its core, so area costs
   almost nothing there, and a weight of 10 says so. The same 653 bits went behind 26 gates, and the
   tree fell by 0.06 mW against top-lp-03. This is the release build; its sign-off run is lp-03.

What costs more than in release 1.1
-----------------------------------

* Repair buffers, +0.08 to +0.10 mW. Most of it is the LDPC pass-through between the stations: in
  top-lp-03 its 288 repeater chains drew 0.783 mW against 0.721 mW, with the same four repeaters a bit
  in most chains but larger ones (54 BUFx4 against 13). The bus keeps over 600 ps of slack, so the
  sizes come from slew and load on the new placement, not from timing. Not traced further.
* Hold cells, 959 to between 1,611 and 2,120, +0.02 to +0.04 mW. On top-lp-02, 281 new chains sit
  between the return multiplexer and ``u_rec_mem``'s captures of the banks' record data, and 39 before
  ``u_dec_mem``'s queue. At FF the capture clock of ``u_rec_mem.bank_wdata[2][38]`` came at 247.1 ps
  against 206.7 ps in release 1.1, while the bank's clock pin stayed at 96 ps (92 ps), and the bank's
  clock-to-output rose by 10 to 20 ps: the top's tree now balances its own gated branches and the
  bank's larger insertion (129 against 115 ps in the fast view), which puts every top register later.
  The cells are small delay cells, so their whole power stays near 0.1 mW.

Not checked
-----------

top-lp-02 and top-lp-03 were built in ``build/lp`` and overwritten by the next attempt; their rows in
``runs.csv`` come from their stage reports as printed, and their class figures from the sign-off power
runs kept outside the build. Only one placement was drawn for each attempt, so differences under about
0.05 mW between them are within what a new placement moves.
