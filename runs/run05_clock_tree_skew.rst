================================================
Run 5: clock tree with 280 ps of skew
================================================

Run 5 repeats run 4 with the chains grouped by clock gate. Placement met setup
with ideal clocks (WNS 0, TNS 0), started at 51.8% of the L-shaped core and
stitched 13,885 flops into chains of 1,216 to 1,301 flops and one of 59 on
``reg_clk``. Before the tree, the placed database gave 0.0% SLVT cells, and
the straps took 14.4% of the M6 and 11.7% of the M7 track length (own
checks).

After the tree, hold at the first repair was -95.7 ps with a TNS of -70.5 ns
(run 4: -133.5 ps and -141.9 ns), still mostly scan inputs. With the buffer
limit raised to 40%, hold repair closed to its 15 ps margin, but with 13,584
hold buffers (+4.8% area), and setup then failed:

::

   [INFO RSZ-0032] Inserted 13584 hold buffers.
    279.61 setup skew
   cts final report_wns
   wns max -445.15
   cts final report_tns
   tns max -13840.13

The tree is the cause. The builder puts the 549 clock gates with the 24
macros on one tree (``Clock net "clk" for macros has 573 sinks``) and the 1,540
ungated registers on another, then balances the register tree against the
macro tree with a chain of eight ``BUFx24`` delay buffers ahead of
``clk_regs``. Register clock latency reached about 580 ps, and the gated
branches below the clock gates differ from the ungated ones by up to 280 ps.
Hold buffers on the hops between branches then lengthen the setup paths.

Next: take the macros' clock pins off the tree during clock_tree_synthesis
and hang them on the register tree from an early tap (the plan's 60 ps), keep
the clock gates on the register tree, and repeat with the default buffer
limit. Routing, GDS and the whole sign-off run were not started.
