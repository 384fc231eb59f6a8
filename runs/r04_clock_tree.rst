r04: clock tree with the SRAMs on the register tree
===================================================

The placed layout of r03 (with ``scan_en`` left free in the layout's sessions, so that shift paths
get hold repair) was taken through the clock tree at commit 23b3f2c: LVT buffers, clock wires
estimated on M5, a skew bound of 40 ps, the 14 SRAM clock pins taken off their gates while the
tree is built and joined again after it. Each try took about 30 s on 8 threads.

Cause and fix
-------------

In the first try the registers' leaves came at 223 to 257 ps, but the SRAM pins at 440 to 530 ps.
Every SRAM pin is driven by its wrapper's ICGx1, and the macro's clock pin is 25 fF::

   33   16.62   27.05   42.93  209.75 ^ clkbuf_leaf_107_clk/Y (BUFx12_ASAP7_75t_L)
    1   32.58  514.10  195.39  405.14 ^ u_dup_filter.u_way0.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
               393.29   38.57  443.71 ^ u_dup_filter.u_way0.u_regfile/rclk (fakeregfile_64x64)

The 14 SRAM gates are now sized to ICGx4 (LVT) and placed beside their pins before the tree is
built. A gate on its leaf then clocks its SRAM about 45 ps after the leaf's registers, which costs
hold at the SRAM inputs (50 ps of library hold). Each gate is therefore moved up the tree a buffer
level at a time, towards an aim of 25 ps before its leaf. A level is about 45 ps at the slow
corner, so moving up until the aim was passed put most SRAMs three levels up and 50 ps early,
and the skew with derates rose to 157 ps. Keeping the level nearest the aim put all 14 two levels
up, within 7 ps of it.

=================================  ===========  ===========  ===========  ===========
Figure, slow corner, derated       ICGx1 leaf   ICGx4, 1 up  3 levels up  nearest
=================================  ===========  ===========  ===========  ===========
Earliest clock pin (ps)            197.0        223.4        174.9        223.4
Latest clock pin (ps)              505.9        303.5        315.7        297.0
Clock skew with derates (ps)       308.9        80.1         140.7        73.6
Setup WNS after repair (ps)        not read     +71.5        +26.0        +29.2
Hold buffers added                 4,173        2,037        2,337        1,953
=================================  ===========  ===========  ===========  ===========

The skew figures come from ``report_clock_skew`` style latency reports (``4_clock_tree.txt``),
which take the early derate on the earliest pin and the late one on the latest, so they are about
25 ps above the spread of the nominal arrivals. The builder's own figure for the registers is
18 ps (CTS-0901, 250.3 to 268.3 ps). Most hold buffers sit on the fill and retire inputs, whose
minimum input delay is 0 from the mean clock arrival.

Not checked here: routed timing, which r05 and r06 give.
