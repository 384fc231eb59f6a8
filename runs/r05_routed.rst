r05: first routed layout
========================

The tree of r04 was routed at commits e236188 and 76ab2d1: global routing on M2 to M7, detailed
routing on 8 threads, filler cells, the final report with extraction, and the GDS merge. The whole
run from synthesis to GDS takes about 2 minutes on 8 threads.

Cause and fix
-------------

Global routing ended without overflow after six extra rounds (313 tracks over at first, the tightest
gcell at 101% near (75, 47) um, between the second and third SRAM columns). Detailed routing did
not close on the first try. Eleven violations stayed after all rounds, every one on an SRAM edge::

   violation type: Corner Spacing
        srcs: inst:u_corr_table.g_way\[1\].u_sram.u_ram inst:u_corr_table.g_way\[6\].u_sram.u_ram
        bbox = (90.8620, 56.8320) - (90.8820, 56.8320) on Layer M4
   violation type: Metal Spacing
        srcs: net:_07977_ inst:u_corr_table.g_way\[4\].u_sram.u_ram
        bbox = (54.1180, 56.8320) - (54.1420, 56.8800) on Layer M4

The macro script stacked each column's two SRAMs edge to edge and put the second and third columns
back to back, so their M4 obstructions touched, and the pins at an upper SRAM's lower edge had no
room beside the SRAM below. Stacked and back-to-back macros now stand 2.16 um apart (both row
halos), and detailed routing ends with none.

=============================  ==================  ==================
Figure                         abutted macros      2.16 um apart
=============================  ==================  ==================
Global route overflow          0                   0
Router violations              11                  0
Wire length (um)               303,622             not read
Setup WNS, flow, slow (ps)     not read            +41.0
Hold WNS, flow (ps)            not read            +4.6
=============================  ==================  ==================

Sign-off timing (``signoff run --only slack,electrical,clocks``) on this layout passed electrical
(19 of 19) and failed 6 of 69 slack items, all the resets' removal check in the test modes::

   fail removal/shift/SS: -0.057333 ns (at least 0), rst_n to u_core_reset_sync.meta$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
   fail removal/capture/FF: -0.040959 ns (at least 0), rst_n to u_core_reset_sync.meta$_DFF_PN0_/RESETN; 4 of 4 endpoints miss

The functional constraints bound the resets without a hold check, so the flow never saw these. In
shift and capture each reset is a synchronous input timed from the mean clock arrival (212 ps at
SS), and it reaches the synchronizer's RESETN through one input buffer in 34 ps, against a removal
time of 43 ps after a clock that arrives at 251 ps. r06 repairs hold once under the shift
constraints after the tree.
