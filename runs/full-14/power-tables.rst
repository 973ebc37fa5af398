Power of the layout of run final-11, from the power check of run full-14, tabulated by flow/power_breakdown.py
==============================================================================================================

By unit
~~~~~~~

========================== ====== =========== ============ ========== ========
group                      cells  internal mW switching mW leakage mW total mW
========================== ====== =========== ============ ========== ========
tracker                    33956  2.120       1.263        0.628      4.011
bank 0 SRAM wrapper        544    1.612       0.051        0.134      1.797
bank 4 SRAM wrapper        544    1.558       0.033        0.134      1.725
bank 3 SRAM wrapper        792    1.070       0.039        0.135      1.244
bank 7 SRAM wrapper        610    1.054       0.033        0.135      1.222
bank 1 SRAM wrapper        554    1.045       0.034        0.134      1.213
bank 5 SRAM wrapper        680    1.046       0.030        0.134      1.210
bank 6 SRAM wrapper        707    0.974       0.025        0.135      1.133
bank 2 SRAM wrapper        557    0.965       0.024        0.134      1.123
poison queue               2512   0.630       0.067        0.322      1.018
bank 4 pipeline and update 6301   0.546       0.344        0.124      1.015
ingress 1                  5979   0.523       0.323        0.105      0.952
ingress 0                  5974   0.505       0.331        0.104      0.940
bank 0 pipeline and update 4970   0.510       0.280        0.077      0.867
response crossbar          4755   0.377       0.381        0.103      0.861
bank 6 pipeline and update 6377   0.389       0.205        0.124      0.718
bank 3 pipeline and update 5229   0.393       0.222        0.086      0.701
bank 2 pipeline and update 5196   0.382       0.198        0.085      0.664
bank 5 pipeline and update 4940   0.362       0.206        0.076      0.645
bank 7 pipeline and update 5193   0.369       0.192        0.082      0.643
bank 1 pipeline and update 4946   0.343       0.169        0.078      0.590
bank 0 queue               2206   0.194       0.128        0.034      0.357
bank 4 queue               2277   0.191       0.112        0.037      0.340
bank 6 queue               2371   0.171       0.113        0.040      0.324
bank 7 queue               2354   0.153       0.086        0.039      0.279
bank 5 queue               2328   0.138       0.094        0.038      0.271
bank 3 queue               2232   0.154       0.076        0.034      0.264
bank 2 queue               2193   0.139       0.087        0.035      0.262
bank 1 queue               2126   0.141       0.067        0.033      0.242
reset control              1683   0.076       0.035        0.031      0.143
ring crossing              1261   0.044       0.012        0.030      0.086
ports and top              187    0.009       0.043        0.004      0.057
ring node                  1909   0.017       0.006        0.031      0.054
bank 0 walker              97     0.021       0.010        0.002      0.033
bank 6 walker              84     0.016       0.007        0.002      0.025
bank 2 walker              104    0.015       0.006        0.002      0.023
bank 3 walker              194    0.013       0.004        0.006      0.023
bank 5 walker              83     0.013       0.005        0.001      0.019
bank 4 walker              94     0.011       0.003        0.002      0.016
bank 7 walker              81     0.010       0.002        0.002      0.014
bank 1 walker              85     0.009       0.003        0.002      0.014
reset synchronizers        16     0.008       0.003        0.000      0.011
total                      125281 18.317      5.356        3.478      27.150
========================== ====== =========== ============ ========== ========

By unit, banks summed
~~~~~~~~~~~~~~~~~~~~~

========================== ====== =========== ============ ========== ========
group                      cells  internal mW switching mW leakage mW total mW
========================== ====== =========== ============ ========== ========
banks, SRAM wrapper        4988   9.323       0.269        1.076      10.668
banks, pipeline and update 43152  3.293       1.817        0.733      5.844
tracker                    33956  2.120       1.263        0.628      4.011
banks, queue               18087  1.282       0.765        0.290      2.337
poison queue               2512   0.630       0.067        0.322      1.018
ingress 1                  5979   0.523       0.323        0.105      0.952
ingress 0                  5974   0.505       0.331        0.104      0.940
response crossbar          4755   0.377       0.381        0.103      0.861
banks, walker              822    0.109       0.041        0.019      0.168
reset control              1683   0.076       0.035        0.031      0.143
ring crossing              1261   0.044       0.012        0.030      0.086
ports and top              187    0.009       0.043        0.004      0.057
ring node                  1909   0.017       0.006        0.031      0.054
reset synchronizers        16     0.008       0.003        0.000      0.011
total                      125281 18.317      5.356        3.478      27.150
========================== ====== =========== ============ ========== ========

By cell class
~~~~~~~~~~~~~

================================ ====== =========== ============ ========== ========
group                            cells  internal mW switching mW leakage mW total mW
================================ ====== =========== ============ ========== ========
flops and latches                26403  4.467       0.287        0.673      5.428
clock gates                      386    0.159       0.026        0.010      0.195
clock buffers and inverters      3746   2.377       2.431        0.173      4.981
hold cells                       16334  0.071       0.067        0.062      0.199
repair buffers and resized cells 15043  0.307       1.437        0.416      2.160
other logic                      63359  1.237       1.079        0.854      3.170
macros                           10     9.699       0.029        1.289      11.017
total                            125281 18.317      5.356        3.478      27.150
================================ ====== =========== ============ ========== ========

By threshold flavour
~~~~~~~~~~~~~~~~~~~~

===== ====== =========== ============ ========== ========
group cells  internal mW switching mW leakage mW total mW
===== ====== =========== ============ ========== ========
LVT   118777 8.358       4.778        1.649      14.785
macro 10     9.699       0.029        1.289      11.017
SLVT  6494   0.260       0.548        0.540      1.348
total 125281 18.317      5.356        3.478      27.150
===== ====== =========== ============ ========== ========

By stage that added the cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ====== =========== ============ ========== ========
group     cells  internal mW switching mW leakage mW total mW
========= ====== =========== ============ ========== ========
floorplan 89938  15.562      1.421        2.827      19.810
place     9204   0.193       1.020        0.245      1.458
scan      629    0.013       0.070        0.007      0.090
cts       14863  2.486       2.723        0.310      5.518
route     5954   0.052       0.113        0.070      0.235
eco       4693   0.012       0.009        0.019      0.039
total     125281 18.317      5.356        3.478      27.150
========= ====== =========== ============ ========== ========

Cells added after synthesis, by stage and class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================= ===== =========== ============ ========== ========
group                                   cells internal mW switching mW leakage mW total mW
======================================= ===== =========== ============ ========== ========
cts, clock buffers and inverters        3746  2.377       2.431        0.173      4.981
place, repair buffers and resized cells 8985  0.193       1.020        0.245      1.458
cts, repair buffers and resized cells   4207  0.078       0.260        0.111      0.448
route, repair buffers and resized cells 1204  0.023       0.087        0.052      0.163
scan, repair buffers and resized cells  629   0.013       0.070        0.007      0.090
cts, hold cells                         6910  0.031       0.032        0.026      0.089
route, hold cells                       4750  0.028       0.026        0.018      0.072
eco, hold cells                         4674  0.012       0.008        0.018      0.038
eco, repair buffers and resized cells   18    0.000       0.000        0.001      0.001
eco, other logic                        1     0.000       0.000        0.000      0.000
place, other logic                      219   0.000       0.000        0.000      0.000
total                                   35343 2.755       3.934        0.651      7.340
======================================= ===== =========== ============ ========== ========

Hold cells by the pin they pad
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================== ==== ========== ========
pin                                      pins hold cells total mW
======================================== ==== ========== ========
scan input, launch on another clock net  5956 8421       0.061
data input, launch on another clock net  2018 3070       0.061
macro input                              1128 2271       0.051
scan input, launch on the same clock net 1723 1723       0.010
data input, from a port                  204  386        0.009
scan input, from a port                  9    20         0.000
data input, launch on the same clock net 11   18         0.000
data input, from a macro                 4    5          0.000
======================================== ==== ========== ========

Clock gates: share of the input clock edges passed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================== ===== ===== ======= ====== ======
gate                                   gates sinks least % mean % most %
====================================== ===== ===== ======= ====== ======
u_bank[i].u_pipe.g_obuf[i].u_gate_obuf 16    1232  4.0     4.8    5.7
u_bank[i].u_pipe.g_pbuf[i].u_gate_pbuf 32    1344  0.3     0.3    0.3
u_bank[i].u_pipe.u_gate_mask           8     256   1.3     1.3    1.3
u_bank[i].u_pipe.u_gate_parity         8     64    0.0     0.0    0.0
u_bank[i].u_pipe.u_gate_result         8     688   0.0     3.3    13.3
u_bank[i].u_pipe.u_gate_s1             8     680   18.4    22.4   31.3
u_bank[i].u_pipe.u_gate_s2             8     1736  18.4    22.4   31.3
u_bank[i].u_pipe.u_gate_s3             8     2688  19.6    23.6   32.6
u_bank[i].u_pipe.u_walker.u_gate_count 8     72    11.4    11.4   11.4
u_bank[i].u_queue.g_entry[i].u_gate    64    5376  1.6     2.2    3.3
u_bank[i].u_ram.u_gate                 8     8     39.2    47.2   65.2
u_ingress[i].g_hold[i].u_gate_hold     32    2752  0.0     0.0    0.0
u_ingress[i].g_retry[i].u_gate_retry   8     576   1.8     17.5   48.3
u_ingress[i].u_gate_mask               2     64    1.3     1.3    1.3
u_ingress[i].u_gate_new                2     170   77.7    77.7   77.7
u_ingress[i].u_gate_stage              2     168   66.3    69.8   73.3
u_poison.g_out[i].u_gate_out           3     192   0.0     3.4    10.2
u_poison.u_gate_gather                 1     64    10.2    10.2   10.2
u_poison.u_ram[i].u_gate               2     2     10.2    10.2   10.2
u_reset_ctrl.u_gate_mask               1     32    1.3     1.3    1.3
u_reset_ctrl.u_gate_status             1     109   12.8    12.8   12.8
u_reset_ctrl.u_gate_table              1     96    1.3     1.3    1.3
u_ring.shadow_register[i].u_gate       8     256   1.8     1.8    1.8
u_ring.u_gate_committed                1     256   1.8     1.8    1.8
u_ring.u_gate_control                  1     3     1.8     1.8    1.8
u_ring_cdc.u_gate_masks                1     256   1.3     1.3    1.3
u_ring_cdc.u_gate_status               1     115   18.0    18.0   18.0
u_ring_cdc.u_gate_status_hold          1     115   1.8     1.8    1.8
u_tracker.g_ack[i].u_gate_ack          2     62    4.4     7.9    11.4
u_tracker.g_entry[i].u_gate_alloc      32    2464  0.1     3.0    6.6
u_tracker.g_entry[i].u_gate_record     32    160   0.0     0.0    0.0
u_tracker.g_entry[i].u_gate_result     32    1120  0.0     0.5    1.5
u_tracker.g_entry[i].u_gate_vector     32    1024  24.1    24.8   26.2
u_tracker.g_snoop[i].u_gate_snoop      2     144   7.8     7.8    7.8
u_tracker.u_gate_grant                 1     77    15.7    15.7   15.7
u_tracker.u_gate_judge                 1     3     26.3    26.3   26.3
u_tracker.u_gate_mask                  1     33    1.3     1.3    1.3
u_tracker.u_gate_poison                1     42    0.0     0.0    0.0
u_tracker.u_gate_scrub                 1     42    0.0     0.0    0.0
u_tracker.u_gate_staged                1     91    26.3    26.3   26.3
u_xbar.g_port[i].u_gate_main           2     158   44.1    55.2   66.2
u_xbar.g_port[i].u_gate_spare          2     158   0.0     0.0    0.0
====================================== ===== ===== ======= ====== ======

Flops behind no clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================== =====
register                              flops
===================================== =====
u_bank[i].u_pipe.record_accepted      96
u_bank[i].u_pipe.record_produced      96
u_tracker.ack_entry                   64
u_bank[i].u_queue.old                 64
u_bank[i].u_pipe.walk_wait            48
u_ring.ring_out_data                  46
u_bank[i].u_pipe.owner_kept_entry     40
u_tracker.owner_doubt                 32
u_tracker.owner_modified              32
u_tracker.waiting                     32
u_tracker.record_wait                 32
u_tracker.poison_pending              32
u_tracker.poisoned                    32
u_tracker.sent                        32
u_tracker.valid                       32
u_tracker.dead_requester              32
u_tracker.held                        32
u_tracker.kept                        32
u_tracker.offered                     32
u_bank[i].u_pipe.old_pending          32
u_bank[i].u_queue.count               32
u_bank[i].u_pipe.pbuf_count           24
u_bank[i].u_queue.head_index          24
u_bank[i].u_pipe.pbuf_head            16
u_bank[i].u_pipe.parity_event         16
u_bank[i].u_pipe.u_walker.in_flight   16
u_bank[i].u_pipe.obuf_count           16
u_ingress[i].stage_banks              16
u_poison.sequence_number              15
u_poison.count                        10
u_xbar.free_entry                     10
u_ingress[i].hold_count               10
u_poison.read_pointer                 9
u_poison.write_pointer                9
u_bank[i].u_pipe.owner_kept_valid     8
u_bank[i].u_pipe.inject_used          8
u_bank[i].u_pipe.poison_open          8
u_bank[i].u_pipe.inject_done          8
u_poison.bank_sent                    8
u_reset_ctrl.inject_arm               8
u_bank[i].u_pipe.pbuf_room1           8
u_bank[i].u_pipe.pbuf_room2           8
u_bank[i].u_pipe.result_old           8
u_bank[i].u_pipe.s3_fresh             8
u_bank[i].u_pipe.u_walker.init_active 8
u_bank[i].u_pipe.drained              8
u_bank[i].u_pipe.u_walker.walk_done   8
u_bank[i].u_pipe.walk_start           8
u_bank[i].u_pipe.dead_in_pipe         8
u_bank[i].u_pipe.s1_valid             8
u_bank[i].u_pipe.s2_valid             8
u_bank[i].u_pipe.result_valid         8
u_bank[i].u_pipe.s1_replay            8
u_bank[i].u_pipe.s3_valid             8
u_bank[i].u_pipe.old_arm              8
u_bank[i].u_pipe.u_walker.init_done   8
u_bank[i].u_pipe.u_walker.walking     8
collide_turn                          8
u_bank[i].u_pipe.obuf_head            8
u_bank[i].u_queue.dead_queued         8
queue_turn                            8
u_ingress[i].hold_head                8
u_ingress[i].retry_count              6
u_tracker.scan_index                  5
u_tracker.record_accepted             5
u_tracker.record_produced             5
u_ring_cdc.status_settle              5
u_poison.pointer                      4
u_xbar.pointer                        4
u_ingress[i].retry_head               4
u_ring.ring_inject_bank               3
u_poison.out_valid                    3
u_tracker.result_pointer              3
u_ring_cdc.core_inject_bank           3
u_reset_ctrl.domain                   3
u_reset_ctrl.settle                   3
u_ring.settle                         2
u_tracker.unmatched_ack               2
u_tracker.ack_present                 2
u_tracker.free_dead                   2
u_xbar.free_valid                     2
u_tracker.snoop_count                 2
u_xbar.main_valid                     2
u_xbar.retry_sent                     2
u_xbar.room                           2
u_xbar.spare_valid                    2
u_ingress[i].new_valid                2
u_ingress[i].fence_drop               2
u_ingress[i].reserved_drop            2
u_ingress[i].ready                    2
u_reset_ctrl.state                    2
u_ingress[i].dead_held                2
u_ring.inject_pending                 1
u_sync_ring.first                     1
u_sync_ring.q                         1
u_ring.commit_pending                 1
u_ring.ring_mask_send                 1
u_ring_cdc.mask_req                   1
u_ring_cdc.u_sync_mask_ack.first      1
u_ring_cdc.u_sync_mask_ack.q          1
u_ring_cdc.u_sync_refresh.first       1
u_ring_cdc.u_sync_refresh.q           1
u_ring.ring_inject_send               1
u_ring_cdc.inject_req                 1
u_ring_cdc.status_ack                 1
u_ring_cdc.u_sync_inject_ack.first    1
u_ring_cdc.u_sync_inject_ack.q        1
u_ring_cdc.u_sync_status_req.first    1
u_ring_cdc.u_sync_status_req.q        1
u_ring.ring_out_valid                 1
u_poison.gather_valid                 1
u_tracker.domain_busy                 1
u_poison.in_flight                    1
u_poison.in_flight_ram                1
u_poison.empty                        1
u_tracker.poison_valid                1
u_tracker.scanning                    1
u_poison.tracker_sent                 1
u_tracker.free_turn                   1
u_tracker.grant_valid                 1
u_tracker.poison_busy                 1
u_tracker.scrub_valid                 1
u_tracker.snoop_head                  1
u_tracker.staged_valid                1
u_poison.sent                         1
u_reset_ctrl.walk_start               1
u_tracker.notice_busy                 1
u_sync_core.first                     1
u_sync_core.q                         1
u_reset_ctrl.core_inject_done         1
u_reset_ctrl.inject_served            1
u_ring_cdc.core_inject_req            1
u_ring_cdc.inject_ack                 1
u_ring_cdc.u_sync_inject_req.q        1
u_reset_ctrl.core_refresh_req         1
u_ring_cdc.core_masks_update          1
u_ring_cdc.mask_ack                   1
u_ring_cdc.status_req                 1
u_ring_cdc.u_sync_mask_req.first      1
u_ring_cdc.u_sync_mask_req.q          1
u_ring_cdc.u_sync_status_ack.first    1
u_ring_cdc.u_sync_status_ack.q        1
u_reset_ctrl.refresh_done             1
u_ring_cdc.u_sync_inject_req.first    1
u_reset_ctrl.core_ready               1
u_reset_ctrl.quiet_before             1
u_reset_ctrl.ready                    1
u_reset_ctrl.walkers_done             1
u_reset_ctrl.evicts_settled           1
u_reset_ctrl.init_all                 1
u_reset_ctrl.mask_load                1
u_reset_ctrl.poison_open              1
===================================== =====

Macros: clock and access activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ========================= ============= ======================== ===================
macro                     clock edges per core edge select high % select toggles per cycle write enable high %
========================= ========================= ============= ======================== ===================
u_bank[0].u_ram.u_macro   0.652                     65.2          0.108                    33.8
u_bank[1].u_ram.u_macro   0.424                     42.4          0.163                    22.4
u_bank[2].u_ram.u_macro   0.392                     39.2          0.152                    20.9
u_bank[3].u_ram.u_macro   0.428                     42.8          0.162                    22.7
u_bank[4].u_ram.u_macro   0.635                     63.5          0.113                    33.0
u_bank[5].u_ram.u_macro   0.423                     42.3          0.162                    22.4
u_bank[6].u_ram.u_macro   0.396                     39.6          0.154                    21.1
u_bank[7].u_ram.u_macro   0.427                     42.7          0.156                    22.6
u_poison.u_ram[0].u_macro 0.102                     10.2          0.018                    5.1
u_poison.u_ram[1].u_macro 0.102                     10.2          0.018                    5.1
========================= ========================= ============= ======================== ===================

Instances 125281, internal 18.317 mW, switching 5.356 mW, leakage 3.478 mW, total 27.150 mW.
