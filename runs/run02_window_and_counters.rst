=======================================================
Run 2: FWD_DEPTH = 2, counter events registered
=======================================================

With ``FWD_DEPTH`` at 2 and the counter events registered, synthesis gave
48,441 cells (44,087 without buffers and ties), 13,885 flops and 549 clock
gates, 24,163 um2 by the Liberty areas. The requirement asks for the depth
between 2 and 4 that comes nearest 47,000 cells: depth 2 gives 48,441 and
depth 3 gave 52,361, and the third entry serves nothing, so the depth is 2.

Placement at the slow corner met setup with ideal clocks (WNS 0, TNS 0; the
worst path, the lane 0 epoch-table decode, had +23.8 ps after a global route
trial). A global route of this placement had no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              880310        202599           23.01%             0 /  0 /  0
   M3             1175715        333058           28.33%             0 /  0 /  0
   M4              904790        124493           13.76%             0 /  0 /  0
   M5             1059763        101409            9.57%             0 /  0 /  0
   M6              851422        222709           26.16%             0 /  0 /  0
   M7              851506          3639            0.43%             0 /  0 /  0
   Total          5723506        987907           17.26%             0 /  0 /  0

M6 carries the copy bus over the snapshot macros (design review finding R8)
at 26% of its resources, well short of overflow.

A trial with the outline sized from the Liberty area (373.68 x 186.84 um)
started at 53.0% by the cells' physical footprint, which the floorplan check
counts (24,644 um2 for the same netlist). The outline went back to
378 x 189 um, which starts at 51.8%.
