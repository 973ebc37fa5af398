Power of the layout of run final-10, from the power check of run full-11
========================================================================

By unit
~~~~~~~

========================== ====== =========== ============ ========== ========
group                      cells  internal mW switching mW leakage mW total mW
========================== ====== =========== ============ ========== ========
tracker                    32037  1.955       1.106        0.593      3.655
bank 0 SRAM wrapper        531    1.602       0.043        0.134      1.780
bank 4 SRAM wrapper        525    1.558       0.033        0.134      1.724
bank 3 SRAM wrapper        555    1.062       0.033        0.134      1.229
bank 7 SRAM wrapper        579    1.052       0.028        0.136      1.216
bank 5 SRAM wrapper        563    1.044       0.030        0.136      1.209
bank 1 SRAM wrapper        541    1.042       0.024        0.134      1.200
bank 6 SRAM wrapper        573    0.982       0.040        0.134      1.157
bank 2 SRAM wrapper        553    0.964       0.020        0.134      1.118
poison queue               2512   0.638       0.094        0.319      1.050
bank 0 pipeline and update 6748   0.553       0.378        0.115      1.046
bank 4 pipeline and update 4987   0.469       0.267        0.076      0.812
response crossbar          4460   0.357       0.358        0.080      0.794
ingress 1                  2230   0.390       0.268        0.039      0.697
ingress 0                  2416   0.377       0.266        0.042      0.685
bank 1 pipeline and update 5492   0.340       0.191        0.088      0.618
bank 5 pipeline and update 4993   0.339       0.189        0.080      0.608
bank 3 pipeline and update 5132   0.337       0.189        0.076      0.602
bank 7 pipeline and update 4854   0.335       0.181        0.074      0.590
bank 2 pipeline and update 5164   0.327       0.167        0.079      0.573
bank 6 pipeline and update 4967   0.314       0.161        0.077      0.552
bank 2 queue               2405   0.160       0.127        0.039      0.326
bank 0 queue               2314   0.158       0.121        0.035      0.314
bank 4 queue               2202   0.151       0.101        0.035      0.286
bank 3 queue               2423   0.139       0.108        0.037      0.284
bank 5 queue               2170   0.145       0.098        0.034      0.276
bank 1 queue               2308   0.140       0.077        0.036      0.253
bank 6 queue               2238   0.125       0.066        0.034      0.224
bank 7 queue               2183   0.126       0.057        0.033      0.216
reset control              1601   0.070       0.036        0.024      0.130
ring crossing              1232   0.038       0.013        0.028      0.079
ports and top              163    0.010       0.048        0.004      0.062
ring node                  1956   0.018       0.007        0.032      0.057
bank 1 walker              516    0.014       0.006        0.015      0.035
bank 2 walker              125    0.014       0.018        0.002      0.034
bank 0 walker              90     0.012       0.009        0.002      0.024
bank 6 walker              85     0.013       0.008        0.002      0.022
bank 4 walker              87     0.014       0.006        0.002      0.022
bank 3 walker              93     0.008       0.003        0.002      0.013
bank 5 walker              87     0.009       0.002        0.002      0.013
bank 7 walker              92     0.009       0.002        0.002      0.012
reset synchronizers        13     0.003       0.000        0.000      0.003
total                      114795 17.415      4.975        3.211      25.601
========================== ====== =========== ============ ========== ========

By unit, banks summed
~~~~~~~~~~~~~~~~~~~~~

========================== ====== =========== ============ ========== ========
group                      cells  internal mW switching mW leakage mW total mW
========================== ====== =========== ============ ========== ========
banks, SRAM wrapper        4420   9.306       0.251        1.076      10.633
banks, pipeline and update 42337  3.015       1.722        0.664      5.401
tracker                    32037  1.955       1.106        0.593      3.655
banks, queue               18243  1.144       0.754        0.282      2.180
poison queue               2512   0.638       0.094        0.319      1.050
response crossbar          4460   0.357       0.358        0.080      0.794
ingress 1                  2230   0.390       0.268        0.039      0.697
ingress 0                  2416   0.377       0.266        0.042      0.685
banks, walker              1175   0.094       0.053        0.028      0.174
reset control              1601   0.070       0.036        0.024      0.130
ring crossing              1232   0.038       0.013        0.028      0.079
ports and top              163    0.010       0.048        0.004      0.062
ring node                  1956   0.018       0.007        0.032      0.057
reset synchronizers        13     0.003       0.000        0.000      0.003
total                      114795 17.415      4.975        3.211      25.601
========================== ====== =========== ============ ========== ========

By cell class
~~~~~~~~~~~~~

================================ ====== =========== ============ ========== ========
group                            cells  internal mW switching mW leakage mW total mW
================================ ====== =========== ============ ========== ========
flops and latches                23983  4.294       0.288        0.606      5.188
clock gates                      358    0.150       0.026        0.010      0.185
clock buffers and inverters      2943   1.701       2.243        0.144      4.089
hold cells                       14298  0.062       0.055        0.053      0.170
repair buffers and resized cells 12093  0.276       1.276        0.313      1.865
other logic                      61110  1.234       1.063        0.795      3.093
macros                           10     9.699       0.025        1.289      11.012
total                            114795 17.415      4.975        3.211      25.601
================================ ====== =========== ============ ========== ========

By threshold flavour
~~~~~~~~~~~~~~~~~~~~

===== ====== =========== ============ ========== ========
group cells  internal mW switching mW leakage mW total mW
===== ====== =========== ============ ========== ========
LVT   109480 7.448       4.367        1.513      13.328
macro 10     9.699       0.025        1.289      11.012
SLVT  5305   0.268       0.584        0.409      1.261
total 114795 17.415      4.975        3.211      25.601
===== ====== =========== ============ ========== ========

By stage that added the cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ====== =========== ============ ========== ========
group     cells  internal mW switching mW leakage mW total mW
========= ====== =========== ============ ========== ========
floorplan 85242  15.376      1.402        2.700      19.478
place     7873   0.173       0.866        0.198      1.237
scan      599    0.012       0.065        0.008      0.085
cts       12016  1.799       2.539        0.236      4.574
route     4931   0.045       0.095        0.052      0.192
eco       4134   0.011       0.008        0.016      0.034
total     114795 17.415      4.975        3.211      25.601
========= ====== =========== ============ ========== ========

Cells added after synthesis, by stage and class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================= ===== =========== ============ ========== ========
group                                   cells internal mW switching mW leakage mW total mW
======================================= ===== =========== ============ ========== ========
cts, clock buffers and inverters        2943  1.701       2.243        0.144      4.089
place, repair buffers and resized cells 7654  0.173       0.866        0.198      1.237
cts, repair buffers and resized cells   2925  0.070       0.265        0.068      0.404
route, repair buffers and resized cells 895   0.021       0.079        0.037      0.137
scan, repair buffers and resized cells  599   0.012       0.065        0.008      0.085
cts, hold cells                         6148  0.027       0.031        0.023      0.082
route, hold cells                       4036  0.024       0.016        0.015      0.055
eco, hold cells                         4114  0.010       0.007        0.015      0.033
eco, repair buffers and resized cells   20    0.000       0.001        0.000      0.002
place, other logic                      219   0.000       0.000        0.000      0.000
total                                   29553 2.040       3.573        0.510      6.123
======================================= ===== =========== ============ ========== ========

Hold cells by the pin they pad
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================== ==== ========== ========
pin                                      pins hold cells total mW
======================================== ==== ========== ========
scan input, launch on another clock net  5030 6953       0.055
data input, launch on another clock net  2093 2938       0.051
macro input                              1064 1825       0.037
scan input, launch on the same clock net 1810 1810       0.011
data input, from a port                  180  385        0.010
scan input, from a port                  9    24         0.000
data input, launch on the same clock net 7    9          0.000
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
u_ingress[i].g_hold[i].u_gate_hold     4     344   0.0     0.0    0.0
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
u_bank[i].u_pipe.record_produced      96
u_bank[i].u_pipe.record_accepted      96
u_bank[i].u_queue.old                 64
u_tracker.ack_entry                   64
u_bank[i].u_pipe.walk_wait            48
u_ring.ring_out_data                  46
u_bank[i].u_pipe.owner_kept_entry     40
u_bank[i].u_pipe.old_pending          32
u_bank[i].u_queue.count               32
u_tracker.owner_doubt                 32
u_tracker.owner_modified              32
u_tracker.poison_pending              32
u_tracker.waiting                     32
u_tracker.record_wait                 32
u_tracker.poisoned                    32
u_tracker.valid                       32
u_tracker.dead_requester              32
u_tracker.sent                        32
u_tracker.held                        32
u_tracker.kept                        32
u_tracker.offered                     32
u_bank[i].u_pipe.pbuf_count           24
u_bank[i].u_queue.head_index          24
u_bank[i].u_pipe.u_walker.in_flight   16
u_bank[i].u_pipe.obuf_count           16
u_bank[i].u_pipe.parity_event         16
u_bank[i].u_pipe.pbuf_head            16
u_ingress[i].stage_banks              16
u_poison.sequence_number              15
u_poison.count                        10
u_xbar.free_entry                     10
u_poison.read_pointer                 9
u_poison.write_pointer                9
u_reset_ctrl.inject_arm               8
u_bank[i].u_pipe.dead_in_pipe         8
u_bank[i].u_pipe.walk_start           8
u_bank[i].u_queue.dead_queued         8
u_bank[i].u_pipe.inject_done          8
u_bank[i].u_pipe.pbuf_room2           8
u_bank[i].u_pipe.inject_used          8
u_bank[i].u_pipe.owner_kept_valid     8
u_bank[i].u_pipe.pbuf_room1           8
u_bank[i].u_pipe.s3_fresh             8
u_bank[i].u_pipe.old_arm              8
u_bank[i].u_pipe.s1_valid             8
u_bank[i].u_pipe.s3_valid             8
u_bank[i].u_pipe.s1_replay            8
u_bank[i].u_pipe.s2_valid             8
u_bank[i].u_pipe.drained              8
u_bank[i].u_pipe.result_old           8
u_bank[i].u_pipe.result_valid         8
u_bank[i].u_pipe.u_walker.walk_done   8
u_bank[i].u_pipe.u_walker.walking     8
u_bank[i].u_pipe.u_walker.init_active 8
u_bank[i].u_pipe.obuf_head            8
u_bank[i].u_pipe.u_walker.init_done   8
queue_turn                            8
u_poison.bank_sent                    8
u_bank[i].u_pipe.poison_open          8
collide_turn                          8
u_ingress[i].retry_count              6
u_tracker.scan_index                  5
u_ring_cdc.status_settle              5
u_tracker.record_produced             5
u_tracker.record_accepted             5
u_xbar.pointer                        4
u_ingress[i].hold_count               4
u_ingress[i].retry_head               4
u_poison.pointer                      4
u_ring.ring_inject_bank               3
u_poison.out_valid                    3
u_tracker.result_pointer              3
u_reset_ctrl.settle                   3
u_reset_ctrl.domain                   3
u_ring_cdc.core_inject_bank           3
u_ring.settle                         2
u_xbar.room                           2
u_xbar.spare_valid                    2
u_xbar.main_valid                     2
u_ingress[i].ready                    2
u_xbar.free_valid                     2
u_ingress[i].hold_head                2
u_xbar.retry_sent                     2
u_tracker.snoop_count                 2
u_ingress[i].dead_held                2
u_reset_ctrl.state                    2
u_tracker.ack_present                 2
u_tracker.unmatched_ack               2
u_tracker.free_dead                   2
u_ingress[i].fence_drop               2
u_ingress[i].reserved_drop            2
u_ingress[i].new_valid                2
u_ring_cdc.inject_req                 1
u_ring_cdc.u_sync_inject_ack.first    1
u_ring_cdc.u_sync_inject_ack.q        1
u_ring.commit_pending                 1
u_ring.inject_pending                 1
u_ring.ring_inject_send               1
u_ring.ring_mask_send                 1
u_ring_cdc.mask_req                   1
u_ring_cdc.status_ack                 1
u_ring_cdc.u_sync_mask_ack.first      1
u_ring_cdc.u_sync_mask_ack.q          1
u_ring_cdc.u_sync_refresh.first       1
u_ring_cdc.u_sync_refresh.q           1
u_ring_cdc.u_sync_status_req.first    1
u_ring_cdc.u_sync_status_req.q        1
u_sync_ring.first                     1
u_ring.ring_out_valid                 1
u_sync_ring.q                         1
u_poison.empty                        1
u_poison.tracker_sent                 1
u_poison.in_flight                    1
u_poison.in_flight_ram                1
u_poison.gather_valid                 1
u_sync_core.q                         1
u_sync_core.first                     1
u_tracker.notice_busy                 1
u_tracker.grant_valid                 1
u_tracker.snoop_head                  1
u_reset_ctrl.core_ready               1
u_reset_ctrl.init_all                 1
u_reset_ctrl.mask_load                1
u_reset_ctrl.quiet_before             1
u_reset_ctrl.walkers_done             1
u_ring_cdc.u_sync_inject_req.first    1
u_ring_cdc.u_sync_inject_req.q        1
u_poison.sent                         1
u_reset_ctrl.ready                    1
u_tracker.free_turn                   1
u_tracker.scanning                    1
u_ring_cdc.status_req                 1
u_ring_cdc.u_sync_status_ack.first    1
u_ring_cdc.u_sync_status_ack.q        1
u_reset_ctrl.core_inject_done         1
u_reset_ctrl.inject_served            1
u_ring_cdc.core_inject_req            1
u_ring_cdc.inject_ack                 1
u_reset_ctrl.poison_open              1
u_reset_ctrl.core_refresh_req         1
u_reset_ctrl.refresh_done             1
u_ring_cdc.core_masks_update          1
u_ring_cdc.mask_ack                   1
u_ring_cdc.u_sync_mask_req.first      1
u_ring_cdc.u_sync_mask_req.q          1
u_reset_ctrl.walk_start               1
u_tracker.staged_valid                1
u_reset_ctrl.evicts_settled           1
u_tracker.domain_busy                 1
u_tracker.poison_valid                1
u_tracker.poison_busy                 1
u_tracker.scrub_valid                 1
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

Instances 114795, internal 17.415 mW, switching 4.975 mW, leakage 3.211 mW, total 25.601 mW.
