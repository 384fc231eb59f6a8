C0's power at the workload, and C1's levers
===========================================

Every figure below comes from sign-off's own power report of C0 in run r23 (commit 6532038): the
per-instance power table and the pin activity that sign-off computed on the workload run
(``+test=workload``, mode ``func``, corner TT, the whole run of 4393.7 ns). ``make c1-measure``
writes the tables from that report folder (``c1/power_breakdown.py``), counts each register
bank's load-enable cycles in the released bench's workload run on C0's RTL
(``c1/enable_duty.py``), and turns both into the expected saving of each lever
(``c1/savings.py`` on ``c1/levers.tsv``). The tables here are excerpts of its output, made at the
commit that adds this record. The SRAM and register-file figures rest on typical-only Liberty, so
every power figure is an estimate.

Power by group
--------------

The groups add up to each of the report's figures within 0.00001 mW, or the script fails.
Leakage is counted once, inside each total. Sign-off adds its fixed macro power (1.34 mW for each
SRAM, 1.12 mW for each register file) to the macros' Liberty power, so 14.08 mW of the 48.66 mW
does not move with the design.

::

  =================================  ======  ===========  ============  ==========  ========
  Group                               Cells  Internal mW  Switching mW  Leakage mW  Total mW
  =================================  ======  ===========  ============  ==========  ========
  clock tree, buffers and inverters     533        0.825         1.552       0.002     2.379
  clock tree, clock gates                90        0.051         0.096       0.000     0.147
  registers                            7679        5.445         0.408       0.005     5.858
  combinational logic                 97852        2.158         2.391       0.047     4.596
  macros, Liberty                        11       20.183         0.000       1.418    21.601
  macros, fixed macro_mw                 11                                           14.080
  ---------------------------------  ------  -----------  ------------  ----------  --------
  total                              106165       28.662         4.447       1.472    48.661
  =================================  ======  ===========  ============  ==========  ========
  

Power by unit
-------------

Cells that carry no unit's name (buffers, repair) go to the unit of the nearest named cells that
they feed, or else to the one that drives them. That split is a rule of this script, not a
figure of sign-off's; the group totals are exact.

::

  ======================  ======  ============  ========  =======  ========  =========  ==========  ========  =========
  Unit                     Cells  Registers mW  Gates mW  Tree mW  Logic mW  Macros mW  Leakage mW  Total mW  Shared mW
  ======================  ======  ============  ========  =======  ========  =========  ==========  ========  =========
  g_lane[0]                 2750         0.347     0.000    0.000     0.129      0.000       0.003     0.477      0.039
  g_lane[1]                 2363         0.349     0.000    0.000     0.061      0.000       0.003     0.410      0.052
  g_lane[2]                 2346         0.346     0.000    0.000     0.068      0.000       0.003     0.414      0.047
  u_core_reset_sync           15         0.002     0.000    0.000     0.000      0.000       0.000     0.003      0.000
  u_corr_table              2222         0.288     0.071    0.000     0.005     13.687       1.033    14.051      0.000
  u_dep_tracker             7458         0.176     0.015    0.000     0.506      0.000       0.009     0.696      0.000
  u_dup_filter              1518         0.293     0.028    0.000     0.042      4.781       0.258     5.144      0.004
  u_fill_stage              2808         0.879     0.002    0.000     0.908      0.000       0.000     1.789      0.002
  u_offset_learner          2441         0.287     0.003    0.000     0.406      0.000       0.001     0.696      0.004
  u_pc_sampler              6413         0.799     0.012    0.000     0.346      0.000       0.007     1.157      0.131
  u_pending_table            656         0.123     0.017    0.000     0.093      3.133       0.129     3.366      0.002
  u_pf_issue                 568         0.058     0.000    0.000     0.015      0.000       0.000     0.074      0.001
  u_pf_queue                3661         0.871     0.000    0.000     0.126      0.000       0.002     0.997      0.003
  u_port_reset_sync           12         0.000     0.000    0.000     0.000      0.000       0.000     0.000      0.000
  u_reg_port                2421         0.557     0.000    0.000     0.013      0.000       0.002     0.571      0.000
  u_retire_stage            6476         0.465     0.000    0.000     1.862      0.000       0.005     2.328      0.131
  spares                     253         0.017     0.000    0.000     0.000      0.000       0.000     0.017      0.000
  clock tree                 533         0.000     0.000    2.379     0.000      0.000       0.002     2.379      0.000
  top level                  722         0.000     0.000    0.000     0.013      0.000       0.013     0.013      0.000
  fill and taps            60530         0.000     0.000    0.000     0.000      0.000       0.000     0.000      0.000
  macros, fixed macro_mw       0         0.000     0.000    0.000     0.000     14.080       0.000    14.080      0.000
  ----------------------  ------  ------------  --------  -------  --------  ---------  ----------  --------  ---------
  total                   106165         5.858     0.147    2.379     4.596     35.681       1.472    48.661      0.415
  ======================  ======  ============  ========  =======  ========  =========  ==========  ========  =========

Registers behind a clock gate
-----------------------------

A register counts as gated when its clock net traces through tree buffers to a clock gate. 4,002
of the 7,679 registers are gated (52%), fewer than the 4,800 that the plan assumed, and the
3,677 ungated ones draw 4.60 mW, about 1.2 uW each at 1.0 GHz.

::

  =================  =====  =====  ===============  ========  ========  ==========  =============
  Unit               Flops  Gated  Quiet clock pin  Power mW  Gated mW  Ungated mW  Ungated share
  =================  =====  =====  ===============  ========  ========  ==========  =============
  g_lane[0]            282      0                0     0.347     0.000       0.347           100%
  g_lane[1]            282      0                0     0.349     0.000       0.349           100%
  g_lane[2]            282      0                0     0.346     0.000       0.346           100%
  u_core_reset_sync      2      0                0     0.002     0.000       0.002           100%
  u_corr_table         240      0                0     0.288     0.000       0.288           100%
  u_dep_tracker       1829   1826             1826     0.176     0.172       0.003             2%
  u_dup_filter         255      0                0     0.293     0.000       0.293           100%
  u_fill_stage         539    512              512     0.879     0.841       0.038             4%
  u_offset_learner    1235   1152             1152     0.287     0.173       0.114            40%
  u_pc_sampler        1113    512              512     0.799     0.069       0.729            91%
  u_pending_table       87      0                0     0.123     0.000       0.123           100%
  u_pf_issue            49      0                0     0.058     0.000       0.058           100%
  u_pf_queue           740      0                0     0.871     0.000       0.871           100%
  u_port_reset_sync      2      0                0     0.000     0.000       0.000           100%
  u_reg_port           510      0                0     0.557     0.000       0.557           100%
  u_retire_stage       218      0                0     0.465     0.000       0.465           100%
  spares                14      0                0     0.017     0.000       0.017           100%
  -----------------  -----  -----  ---------------  --------  --------  ----------  -------------
  total               7679   4002             4002     5.858     1.256       4.602            79%
  =================  =====  =====  ===============  ========  ========  ==========  =============

Enable duty of the ungated banks
--------------------------------

The duty is the share of clock cycles in which a bank's load condition is high, from C0's RTL
after word-level optimization, which keeps each register's load enable, run on the bench's
workload. A bank without an enable (a counter that adds its increment every cycle, a lane's
operands) loads every cycle, so its change duty shows how often it really needs its clock. The
35 largest of the 161 ungated banks:

::

  ====================================  =======  =====  ========  ========  ===========  ===========  ====================
  Bank                                    Clock  Flops  RTL bits  Power mW  Enable duty  Change duty                Enable
  ====================================  =======  =====  ========  ========  ===========  ===========  ====================
  u_pf_queue.entry                          clk    672       672     0.782        0.034        0.034                enable
  u_reg_port.counter                        clk    352       352     0.430        1.000        0.196             no enable
  u_pc_sampler.pfhit_count                  clk    192       192     0.232        1.000        0.001             no enable
  u_pc_sampler.miss_count                   clk    192       192     0.232        1.000        0.016             no enable
  u_pc_sampler.lru_age                      clk    160       160     0.193        0.028        0.000                enable
  u_offset_learner.hold_count               clk     64        64     0.092        0.575        0.565                enable
  u_corr_table.event_q                      clk     69        69     0.084        0.996        0.001  7 of 69 bits without
  u_retire_stage.lookup_fold                clk     32        32     0.078        1.000        1.000             no enable
  u_corr_table.write_entry                  clk     64        64     0.075        0.001        0.001                enable
  u_pending_table.pending_valid             clk     64        64     0.074        0.028        0.017                enable
  u_dup_filter.victim                       clk     64        64     0.072        0.019        0.009                enable
  u_dup_filter.way1_valid                   clk     64        64     0.072        0.015        0.000                enable
  u_dup_filter.way0_valid                   clk     64        64     0.071        0.015        0.001                enable
  u_retire_stage.lookup_hash                clk     32        32     0.067        1.000        0.993             no enable
  u_retire_stage.rt_imm                     clk     24        24     0.065        1.000        1.000             no enable
  g_lane[0].u_replay_lane.input_word        clk     48        48     0.060        1.000        0.547             no enable
  g_lane[0].u_replay_lane.second_value      clk     48        48     0.059        1.000        0.547             no enable
  g_lane[0].u_replay_lane.first_value       clk     48        48     0.058        1.000        0.547             no enable
  g_lane[1].u_replay_lane.second_value      clk     48        48     0.058        1.000        0.000             no enable
  g_lane[1].u_replay_lane.input_word        clk     48        48     0.058        1.000        0.000             no enable
  g_lane[1].u_replay_lane.first_value       clk     48        48     0.058        1.000        0.000             no enable
  g_lane[2].u_replay_lane.input_word        clk     48        48     0.058        1.000        0.000             no enable
  g_lane[2].u_replay_lane.second_value      clk     48        48     0.058        1.000        0.000             no enable
  g_lane[2].u_replay_lane.first_value       clk     48        48     0.058        1.000        0.000             no enable
  g_lane[1].u_replay_lane.out_vline         clk     42        42     0.055        1.000        0.000             no enable
  g_lane[0].u_replay_lane.out_vline         clk     42        42     0.054        1.000        0.547             no enable
  u_corr_table.hit_chain_q                  clk     45        45     0.053        0.001        0.001                enable
  g_lane[2].u_replay_lane.out_vline         clk     42        42     0.052        1.000        0.000             no enable
  u_pf_queue.head_vline                     clk     42        42     0.052        1.000        0.547             no enable
  u_pf_issue.pf_vline                       clk     42        42     0.050        0.557        0.547                enable
  u_dup_filter.written_vline                clk     42        42     0.050        1.000        0.547             no enable
  u_retire_stage.lookup_imm                 clk     24        24     0.049        1.000        1.000             no enable
  u_retire_stage.rt_rs1                     clk     10        10     0.041        1.000        0.998             no enable
  u_retire_stage.rt_key                     clk     32        32     0.039        1.000        0.005             no enable
  u_pc_sampler.entry_valid                  clk     32        32     0.039        0.010        0.000                enable

Lanes 1 and 2 never change in the workload run, and the queue entries, the sampler's counts, the
training registers and the filter's valid bits change in under 4% of cycles. The retire stage's
fields change every cycle and load from the retire ports, whose valid arrives late, so they stay
as they are.

Expected saving by lever
------------------------

A lever saves its banks' clocked power, and the leaf clock wire and pin that each gated register
takes off the always-running tree, for the share of cycles its gates stay closed, less the new
gates' own power. The constants and their sources are in ``c1/savings.py``. The levers add up to
about twice the 1.46 mW target, so the target holds if the model is off by half.

::

  ============================  =====  =====  =====  =====  ======  =========
  Lever                         Patch  Flops  C0 mW  Gates    Duty  Saving mW
  ============================  =====  =====  =====  =====  ======  =========
  Queue entries                    02    672  0.782     16  enable      0.790
  Register port configuration      03     43  0.053      1  enable      0.054
  Register port read register      03     32  0.038      1  enable      0.039
  Register port counters           03    352  0.430     11  change      0.358
  Sampler counts                   04    384  0.464     32   0.035      0.450
  Training read result             05     80  0.095      1  enable      0.100
  Training write                   05     72  0.085      1  enable      0.090
  Filter valid and victim bits     06    192  0.215      8    0.07      0.207
  Lane input operands              07    279  0.340      3    0.55      0.160
  Lane steps                       07    555  0.687      9  change      0.622
  ----------------------------  -----  -----  -----  -----  ------  ---------
  total                                 2661  3.189     83              2.870
  ============================  =====  =====  =====  =====  ======  =========
  
  Target 1.46 mW, expected 2.87 mW, margin +1.41 mW.

Levers left out
---------------

- **Macro accesses.** Each SRAM and register file is already clocked only on its own access
  (0.59 accesses a cycle for each way, 0.56 for each filter read and for the pending table's read
  and write). Every access reads or writes a word that the function uses, so none can be skipped.
- **SLVT to RVT.** Standard-cell leakage is 0.054 mW in all, so no swap can save a figure worth
  counting.
- **Way compare isolation.** The SRAM outputs only change on an access, so the compare's inputs
  already rest between lookups.
- **The LRU ages and the event register.** The sampler's LRU update needs the touched entry's age,
  which missed the 160 ps gating margin at placement, and ``u_corr_table.event_q`` follows the
  training queue's head on 99.6% of cycles.
