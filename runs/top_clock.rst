Top clock tree
==============

The top's core clock reaches two kinds of sink: the top's own registers and the clock pins of
the eight lanes. Each lane adds its own insertion delay behind its pin (197 to 266 ps at SS in
the lane's slow view, 231 ps on average), so a lane's pin must be clocked that much ahead of
the top's registers for the registers of both levels to line up. Three trial trees were built
on the placed database of run top-5 (commit e6829c4, lane views from the lane's clock tree),
each from the same placement, to choose the method. The top's final run then used the method
of the third.

Trial 1: the tree builder alone
-------------------------------

The tree builder balanced the lanes by their insertion delay. It put a chain of eleven
BUFx24 ahead of the register tree, which brought the top's registers to 580 to 660 ps and the
lane pins to 310 to 355 ps. Two groups stayed far off. The read enable registers
(``u_arbiter.rd_en``, one above each lane) and the credit capture registers
(``u_arbiter.g_lane[*].u_credit.mac_return``, one below each lane in the south strip) came out
at 670 to 865 ps, because the repair of long clock wires added five buffers to their branches
after the tree was balanced::

    clkbuf_2_1_0_core_clk_regs/Y   523.86
    max_length24133/Y              549.62
    wire24130/Y ... wire24126/Y    794.03
    clkbuf_leaf_39_core_clk_regs/Y 855.24
    u_arbiter.g_lane[0].u_credit.mac_return$_DFF_P_/CLK  865.14

The branches to four lane pins were long unbuffered wires, with 191 to 245 ps of slew at the
pins. After repair the top missed setup by 92.8 ps (``mac_return`` to ``available``, launched
270 ps late) and hold by 139 ps (``mac_credit`` into ``mac_return``, captured late).

Trial 3 gave the tree builder a buffer distance of 60 um, to buffer long wires inside the
tree. The same registers stayed at 711 to 865 ps and the slack got worse (-112 ps setup, -153 ps
hold), so the setting was dropped.

Trial 4: lane branches by script
--------------------------------

The 16 lane-side registers are now taken off the clock net before the tree is built
(``flow/edb_top/clock.tcl``). After the tree, ``flow/edb_top/clock_lanes.tcl``:

#. reads the mean arrival of the top's registers (592.3 ps) and the lane's insertion delay from
   its slow view (231.3 ps), which sets the target for the lane pins at 361.0 ps,
#. drives each lane's clock pin from a BUFx12f placed beside it,
#. adds BUFx4 delay buffers ahead of each pin driver until the pin is nearest the target,
#. clocks each lane-side register from a BUFx4 fed by its lane's pin branch, with delay
   buffers until it is nearest the top's mean.

=====================================  ====================  ====================
Figure at SS, estimated wires          Trial 1               Trial 4
=====================================  ====================  ====================
Lane clock pins, arrival               310 to 355 ps         362 to 388 ps
Lane clock pins, slew                  up to 245 ps          34 ps
``mac_return`` registers               711 to 865 ps         590 to 606 ps
``rd_en`` registers                    670 to 836 ps         587 to 611 ps
Worst setup slack after repair         -92.8 ps              -27.3 ps
Worst hold slack after repair          -139 ps               -0.06 ps
=====================================  ====================  ====================

In trial 4 each delay buffer added about 28 ps, and the script stopped once the gap was below
6 ps, which left one buffer too many on some pins. The final rule adds a buffer only while the
gap is more than half a step, so each pin ends within 14 ps of its target.

Two setup misses remained in trial 4. The enable of the landing clock gate missed the gating
check by 33.7 ps, because the gate's clock pin sits at the root of its 1,069-register subtree,
240 ps ahead of the registers, and its enable looked up ``cell_ready[cell_port]``. The gate now
opens on ``cell_valid`` alone (commit 7764cf9). The ``mac_credit`` inputs missed by 45.7 ps
after hold repair had put two HB4 cells (76 ps each) on each of them. Their window between hold
and setup is narrow, because the reference register and the capture register share only the
first 200 ps of a 600 ps tree and 5% OCV applies to the rest, so the last round of hold repair
at the top now uses HB1 cells.
