=====================================================
Run 4: clock tree stopped in hold repair on scan hops
=====================================================

The first clock-tree run (378 x 189 um, ``FWD_DEPTH`` 2, chains stitched by
location alone) stopped in the timing repair after the tree:

::

           0 |       0 |       0 |            0 |    +0.0% | -133.528 | -141885.828 | u_lane0.u_epoch_table.g_entry[29].copied_q[0]$_SDFFE_PN0P_/SI
       final |       0 |   12253 |            0 |    +4.5% | -108.992 | -65202.016 | u_lane0.u_epoch_table.g_entry[60].modified_q[0]$_SDFFE_PN0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12253 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Every worst endpoint was a scan input. The tree builder put the 549 clock
gates on the macros' tree (``Clock net "clk" for macros has 573 sinks``) and
the 1,540 ungated registers on another, so the gated branches arrive apart
from the ungated ones. The stitch ordered flops by location alone, so almost
every hop from one flop's QN to the next flop's SI crossed between branches
and saw that skew as hold.

Fix: the stitch keeps the flops behind one clock gate together, in runs of
at most 64 in local boustrophedon order, so that a chain crosses between
branches only at the ends of runs. The chains grew from 27,553 to 64,081 um
of wire. Run 5 repeats the tree with it.
