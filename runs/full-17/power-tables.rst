Power of final-13, from run full-17
===================================

By unit
~~~~~~~

========================== ====== =========== ============ ========== ========
group                      cells  internal mW switching mW leakage mW total mW
========================== ====== =========== ============ ========== ========
tracker                    34398  2.214       1.212        0.814      4.240
bank 0 SRAM wrapper        547    1.611       0.046        0.134      1.791
bank 4 SRAM wrapper        1262   1.560       0.040        0.139      1.740
bank 3 SRAM wrapper        1139   1.070       0.027        0.139      1.236
bank 7 SRAM wrapper        540    1.061       0.035        0.135      1.230
bank 5 SRAM wrapper        547    1.054       0.029        0.135      1.217
bank 1 SRAM wrapper        676    1.043       0.029        0.135      1.207
bank 6 SRAM wrapper        580    0.974       0.031        0.135      1.141
bank 2 SRAM wrapper        569    0.976       0.020        0.134      1.131
poison queue               2537   0.636       0.078        0.325      1.039
ingress 0                  5979   0.547       0.351        0.138      1.036
ingress 1                  6134   0.542       0.346        0.147      1.035
bank 0 pipeline and update 5535   0.551       0.361        0.105      1.017
bank 4 pipeline and update 5253   0.509       0.275        0.094      0.878
response crossbar          4317   0.386       0.363        0.107      0.856
bank 1 pipeline and update 5878   0.373       0.213        0.147      0.733
bank 5 pipeline and update 5140   0.386       0.234        0.098      0.718
bank 3 pipeline and update 5524   0.367       0.206        0.114      0.687
bank 2 pipeline and update 5012   0.357       0.205        0.093      0.656
bank 7 pipeline and update 4943   0.359       0.186        0.086      0.631
bank 6 pipeline and update 4969   0.322       0.159        0.085      0.566
bank 0 queue               2187   0.170       0.139        0.039      0.348
bank 1 queue               2287   0.164       0.122        0.043      0.329
bank 4 queue               1932   0.163       0.104        0.036      0.303
bank 5 queue               2122   0.143       0.095        0.040      0.277
bank 6 queue               2041   0.138       0.104        0.034      0.277
bank 2 queue               2129   0.136       0.094        0.040      0.270
bank 3 queue               2116   0.137       0.081        0.039      0.256
bank 7 queue               1954   0.129       0.056        0.034      0.219
reset control              1684   0.067       0.026        0.026      0.118
bank 2 walker              1147   0.027       0.012        0.074      0.112
ring crossing              1089   0.048       0.017        0.030      0.095
ports and top              197    0.019       0.066        0.004      0.089
ring node                  1807   0.019       0.007        0.031      0.056
bank 4 walker              103    0.022       0.019        0.002      0.044
bank 5 walker              111    0.012       0.007        0.003      0.022
bank 3 walker              189    0.010       0.003        0.008      0.021
bank 1 walker              93     0.013       0.005        0.003      0.020
bank 6 walker              152    0.009       0.003        0.006      0.019
bank 7 walker              94     0.011       0.004        0.002      0.017
bank 0 walker              86     0.011       0.004        0.002      0.017
reset synchronizers        8      0.003       0.000        0.000      0.003
total                      125007 18.348      5.414        3.934      27.696
========================== ====== =========== ============ ========== ========

By unit, banks summed
~~~~~~~~~~~~~~~~~~~~~

========================== ====== =========== ============ ========== ========
group                      cells  internal mW switching mW leakage mW total mW
========================== ====== =========== ============ ========== ========
banks, SRAM wrapper        5860   9.349       0.257        1.086      10.692
banks, pipeline and update 42254  3.224       1.840        0.822      5.885
tracker                    34398  2.214       1.212        0.814      4.240
banks, queue               16768  1.179       0.796        0.305      2.280
poison queue               2537   0.636       0.078        0.325      1.039
ingress 0                  5979   0.547       0.351        0.138      1.036
ingress 1                  6134   0.542       0.346        0.147      1.035
response crossbar          4317   0.386       0.363        0.107      0.856
banks, walker              1975   0.115       0.057        0.099      0.271
reset control              1684   0.067       0.026        0.026      0.118
ring crossing              1089   0.048       0.017        0.030      0.095
ports and top              197    0.019       0.066        0.004      0.089
ring node                  1807   0.019       0.007        0.031      0.056
reset synchronizers        8      0.003       0.000        0.000      0.003
total                      125007 18.348      5.414        3.934      27.696
========================== ====== =========== ============ ========== ========

By cell class
~~~~~~~~~~~~~

================================ ====== =========== ============ ========== ========
group                            cells  internal mW switching mW leakage mW total mW
================================ ====== =========== ============ ========== ========
flops and latches                26512  4.571       0.316        0.678      5.565
clock gates                      386    0.158       0.026        0.010      0.194
clock buffers and inverters      4661   2.092       2.436        0.207      4.735
hold cells                       12964  0.074       0.069        0.052      0.195
repair buffers and resized cells 15872  0.388       1.488        0.533      2.409
other logic                      64602  1.329       1.049        1.165      3.543
macros                           10     9.736       0.030        1.289      11.054
total                            125007 18.348      5.414        3.934      27.696
================================ ====== =========== ============ ========== ========

By threshold flavour
~~~~~~~~~~~~~~~~~~~~

===== ====== =========== ============ ========== ========
group cells  internal mW switching mW leakage mW total mW
===== ====== =========== ============ ========== ========
LVT   111885 8.097       4.634        1.634      14.366
macro 10     9.736       0.030        1.289      11.054
SLVT  13112  0.515       0.750        1.011      2.276
total 125007 18.348      5.414        3.934      27.696
===== ====== =========== ============ ========== ========

By stage that added the cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ====== =========== ============ ========== ========
group     cells  internal mW switching mW leakage mW total mW
========= ====== =========== ============ ========== ========
floorplan 91291  15.794      1.421        3.142      20.357
place     9174   0.211       0.948        0.285      1.443
scan      613    0.014       0.063        0.007      0.084
cts       15286  2.216       2.771        0.357      5.344
route     8380   0.111       0.204        0.139      0.454
eco       251    0.003       0.007        0.003      0.012
final     12     0.000       0.000        0.000      0.000
total     125007 18.348      5.414        3.934      27.696
========= ====== =========== ============ ========== ========

Cells added after synthesis, by stage and class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================= ===== =========== ============ ========== ========
group                                   cells internal mW switching mW leakage mW total mW
======================================= ===== =========== ============ ========== ========
cts, clock buffers and inverters        4661  2.092       2.436        0.207      4.735
place, repair buffers and resized cells 8955  0.211       0.948        0.285      1.443
cts, repair buffers and resized cells   3991  0.093       0.304        0.124      0.521
route, repair buffers and resized cells 2216  0.069       0.167        0.114      0.350
route, hold cells                       6164  0.042       0.038        0.025      0.105
cts, hold cells                         6634  0.031       0.031        0.026      0.088
scan, repair buffers and resized cells  613   0.014       0.063        0.007      0.084
eco, repair buffers and resized cells   87    0.002       0.006        0.002      0.010
eco, hold cells                         164   0.001       0.001        0.001      0.002
final, repair buffers and resized cells 10    0.000       0.000        0.000      0.000
final, hold cells                       2     0.000       0.000        0.000      0.000
place, other logic                      219   0.000       0.000        0.000      0.000
total                                   33716 2.554       3.993        0.791      7.339
======================================= ===== =========== ============ ========== ========

Hold cells by the pin they pad
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================== ==== ========== ========
pin                                      pins hold cells total mW
======================================== ==== ========== ========
scan input, launch on another clock net  4032 5591       0.042
data input, launch on another clock net  1957 3204       0.064
macro input                              1100 2454       0.051
data input, from a port                  167  400        0.013
data input, launch on the same clock net 80   146        0.001
scan input, from a port                  8    22         0.000
data input, source not found             10   18         0.001
======================================== ==== ========== ========

Clock gates: share of the input clock edges passed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================== ===== ===== ======= ====== ======
gate                                   gates sinks least % mean % most %
====================================== ===== ===== ======= ====== ======
u_bank[i].u_pipe.g_obuf[i].u_gate_obuf 16    1232  3.8     4.9    6.5
u_bank[i].u_pipe.g_pbuf[i].u_gate_pbuf 32    1344  0.3     0.3    0.3
u_bank[i].u_pipe.u_gate_mask           8     256   1.3     1.3    1.3
u_bank[i].u_pipe.u_gate_parity         8     64    0.0     0.0    0.0
u_bank[i].u_pipe.u_gate_result         8     688   0.0     3.1    12.9
u_bank[i].u_pipe.u_gate_s1             8     680   18.5    22.4   31.4
u_bank[i].u_pipe.u_gate_s2             8     1736  18.5    22.4   31.4
u_bank[i].u_pipe.u_gate_s3             8     2688  19.8    23.7   32.7
u_bank[i].u_pipe.u_walker.u_gate_count 8     72    11.6    11.6   11.6
u_bank[i].u_queue.g_entry[i].u_gate    64    5376  1.7     2.2    3.3
u_bank[i].u_ram.u_gate                 8     8     39.5    47.4   65.4
u_ingress[i].g_hold[i].u_gate_hold     32    2752  0.0     0.0    0.0
u_ingress[i].g_retry[i].u_gate_retry   8     576   2.8     17.5   41.6
u_ingress[i].u_gate_mask               2     64    1.3     1.3    1.3
u_ingress[i].u_gate_new                2     170   77.5    77.5   77.5
u_ingress[i].u_gate_stage              2     168   66.0    69.8   73.6
u_poison.g_out[i].u_gate_out           3     192   0.0     3.4    10.3
u_poison.u_gate_gather                 1     64    10.3    10.3   10.3
u_poison.u_ram[i].u_gate               2     2     10.3    10.3   10.3
u_reset_ctrl.u_gate_mask               1     32    1.3     1.3    1.3
u_reset_ctrl.u_gate_status             1     109   12.8    12.8   12.8
u_reset_ctrl.u_gate_table              1     96    1.3     1.3    1.3
u_ring.shadow_register[i].u_gate       8     256   1.8     1.8    1.8
u_ring.u_gate_committed                1     256   1.8     1.8    1.8
u_ring.u_gate_control                  1     3     1.8     1.8    1.8
u_ring_cdc.u_gate_masks                1     256   1.3     1.3    1.3
u_ring_cdc.u_gate_status               1     115   18.0    18.0   18.0
u_ring_cdc.u_gate_status_hold          1     115   1.8     1.8    1.8
u_tracker.g_ack[i].u_gate_ack          2     62    3.8     7.7    11.5
u_tracker.g_entry[i].u_gate_alloc      32    2464  0.1     3.0    6.7
u_tracker.g_entry[i].u_gate_record     32    160   0.0     0.0    0.0
u_tracker.g_entry[i].u_gate_result     32    1120  0.0     0.5    1.4
u_tracker.g_entry[i].u_gate_vector     32    1024  23.2    23.9   25.1
u_tracker.g_snoop[i].u_gate_snoop      2     144   7.6     7.6    7.6
u_tracker.u_gate_grant                 1     77    15.3    15.3   15.3
u_tracker.u_gate_judge                 1     3     25.1    25.1   25.1
u_tracker.u_gate_mask                  1     33    1.3     1.3    1.3
u_tracker.u_gate_poison                1     42    0.0     0.0    0.0
u_tracker.u_gate_scrub                 1     42    0.0     0.0    0.0
u_tracker.u_gate_staged                1     91    25.1    25.1   25.1
u_xbar.g_port[i].u_gate_main           2     158   44.4    55.0   65.7
u_xbar.g_port[i].u_gate_spare          2     158   0.0     0.0    0.0
====================================== ===== ===== ======= ====== ======

Flops behind no clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================== =====
register                              flops
===================================== =====
u_bank[i].u_pipe.record_produced      96
u_bank[i].u_pipe.record_accepted      96
u_bank[i].u_queue.old                 64
u_tracker.ack_entry                   64
u_bank[i].u_pipe.walk_wait            48
u_ring.ring_out_data                  46
u_bank[i].u_pipe.owner_kept_entry     40
u_bank[i].u_queue.count               32
u_bank[i].u_pipe.old_pending          32
u_tracker.poison_pending              32
u_tracker.poisoned                    32
u_tracker.record_wait                 32
u_tracker.sent                        32
u_tracker.valid                       32
u_tracker.dead_requester              32
u_tracker.poison_above                32
u_tracker.grant_above                 32
u_tracker.owner_doubt                 32
u_tracker.owner_modified              32
u_tracker.waiting                     32
u_tracker.kept                        32
u_tracker.held                        32
u_tracker.offered                     32
u_tracker.scrub_above                 32
u_bank[i].u_queue.head_index          24
u_bank[i].u_pipe.pbuf_count           24
u_ingress[i].stage_banks              16
u_bank[i].u_pipe.parity_event         16
u_bank[i].u_pipe.obuf_count           16
u_bank[i].u_pipe.u_walker.in_flight   16
u_bank[i].u_pipe.pbuf_head            16
u_poison.sequence_number              15
u_tracker.ready_edges                 12
u_poison.count                        10
u_ingress[i].hold_count               10
u_xbar.free_entry                     10
u_poison.read_pointer                 9
u_poison.write_pointer                9
queue_turn                            8
u_bank[i].u_queue.dead_queued         8
u_bank[i].u_pipe.result_valid         8
u_bank[i].u_pipe.u_walker.walk_done   8
u_bank[i].u_pipe.dead_in_pipe         8
u_bank[i].u_pipe.old_arm              8
u_bank[i].u_pipe.obuf_head            8
u_bank[i].u_pipe.s3_fresh             8
u_bank[i].u_pipe.s3_valid             8
u_bank[i].u_pipe.s2_valid             8
u_bank[i].u_pipe.u_walker.walking     8
u_bank[i].u_pipe.s1_replay            8
u_bank[i].u_pipe.walk_start           8
u_bank[i].u_pipe.s1_valid             8
u_bank[i].u_pipe.drained              8
u_bank[i].u_pipe.poison_open          8
u_bank[i].u_pipe.inject_used          8
u_bank[i].u_pipe.inject_done          8
u_bank[i].u_pipe.owner_kept_valid     8
u_bank[i].u_pipe.pbuf_room1           8
u_bank[i].u_pipe.pbuf_room2           8
u_bank[i].u_pipe.result_old           8
u_poison.bank_sent                    8
u_bank[i].u_pipe.u_walker.init_active 8
u_bank[i].u_pipe.u_walker.init_done   8
u_reset_ctrl.inject_arm               8
collide_turn                          8
u_ingress[i].hold_head                8
u_ingress[i].retry_count              6
u_tracker.scan_index                  5
u_ring_cdc.status_settle              5
u_tracker.record_accepted             5
u_tracker.record_produced             5
u_ingress[i].retry_head               4
u_xbar.pointer                        4
u_poison.pointer                      4
u_ring.ring_inject_bank               3
u_poison.out_valid                    3
u_tracker.result_pointer              3
u_reset_ctrl.settle                   3
u_reset_ctrl.domain                   3
u_ring_cdc.core_inject_bank           3
u_ring.settle                         2
u_xbar.main_valid                     2
u_xbar.room                           2
u_xbar.spare_valid                    2
u_tracker.snoop_count                 2
u_xbar.retry_sent                     2
u_reset_ctrl.state                    2
u_ingress[i].reserved_drop            2
u_ingress[i].fence_drop               2
u_ingress[i].dead_held                2
u_tracker.unmatched_ack               2
u_tracker.ack_present                 2
u_tracker.free_dead                   2
u_ingress[i].new_valid                2
u_ingress[i].ready                    2
u_xbar.free_valid                     2
u_ring_cdc.status_ack                 1
u_ring_cdc.u_sync_status_req.first    1
u_ring_cdc.u_sync_status_req.q        1
u_sync_ring.q                         1
u_sync_ring.first                     1
u_ring.commit_pending                 1
u_ring_cdc.mask_req                   1
u_ring_cdc.u_sync_mask_ack.first      1
u_ring_cdc.u_sync_mask_ack.q          1
u_ring_cdc.u_sync_refresh.first       1
u_ring.ring_out_valid                 1
u_ring.inject_pending                 1
u_ring.ring_inject_send               1
u_ring.ring_mask_send                 1
u_ring_cdc.inject_req                 1
u_ring_cdc.u_sync_inject_ack.q        1
u_ring_cdc.u_sync_refresh.q           1
u_ring_cdc.u_sync_inject_ack.first    1
u_poison.empty                        1
u_poison.gather_valid                 1
u_poison.tracker_sent                 1
u_poison.in_flight                    1
u_poison.in_flight_ram                1
u_sync_core.first                     1
u_sync_core.q                         1
u_tracker.poison_valid                1
u_tracker.snoop_head                  1
u_reset_ctrl.poison_open              1
u_reset_ctrl.core_ready               1
u_reset_ctrl.init_all                 1
u_reset_ctrl.walkers_done             1
u_ring_cdc.u_sync_inject_req.first    1
u_ring_cdc.u_sync_inject_req.q        1
u_reset_ctrl.mask_load                1
u_reset_ctrl.ready                    1
u_poison.sent                         1
u_ring_cdc.status_req                 1
u_ring_cdc.u_sync_status_ack.first    1
u_ring_cdc.u_sync_status_ack.q        1
u_reset_ctrl.quiet_before             1
u_ring_cdc.mask_ack                   1
u_reset_ctrl.core_refresh_req         1
u_reset_ctrl.refresh_done             1
u_ring_cdc.core_masks_update          1
u_ring_cdc.u_sync_mask_req.first      1
u_ring_cdc.u_sync_mask_req.q          1
u_reset_ctrl.core_inject_done         1
u_reset_ctrl.inject_served            1
u_ring_cdc.core_inject_req            1
u_ring_cdc.inject_ack                 1
u_reset_ctrl.walk_start               1
u_reset_ctrl.evicts_settled           1
u_tracker.domain_busy                 1
u_tracker.window_closed               1
u_tracker.staged_valid                1
u_tracker.grant_valid                 1
u_tracker.scanning                    1
u_tracker.free_turn                   1
u_tracker.notice_busy                 1
u_tracker.poison_busy                 1
u_tracker.scrub_valid                 1
===================================== =====

Macros: clock and access activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ========================= ============= ======================== ===================
macro                     clock edges per core edge select high % select toggles per cycle write enable high %
========================= ========================= ============= ======================== ===================
u_bank[0].u_ram.u_macro   0.654                     65.4          0.108                    34.0
u_bank[1].u_ram.u_macro   0.423                     42.3          0.161                    22.4
u_bank[2].u_ram.u_macro   0.397                     39.7          0.154                    21.1
u_bank[3].u_ram.u_macro   0.433                     43.3          0.161                    22.9
u_bank[4].u_ram.u_macro   0.632                     63.2          0.112                    32.9
u_bank[5].u_ram.u_macro   0.427                     42.7          0.163                    22.6
u_bank[6].u_ram.u_macro   0.395                     39.5          0.151                    21.0
u_bank[7].u_ram.u_macro   0.430                     43.0          0.160                    22.8
u_poison.u_ram[0].u_macro 0.103                     10.3          0.019                    5.1
u_poison.u_ram[1].u_macro 0.103                     10.3          0.020                    5.1
========================= ========================= ============= ======================== ===================

Instances 125007, internal 18.348 mW, switching 5.414 mW, leakage 3.934 mW, total 27.696 mW.
