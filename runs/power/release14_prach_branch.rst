Power of prach_branch, release 1.4 at the workload
==================================================

Written by ``scripts/power_breakdown.py`` from the partition sign-off of release 1.4's release run (``make signoff`` at commit ``fde42f4``), verdict PASS. Power is sign-off's typical-corner figure over 178803 ns of the workload.

Sign-off figures
----------------

======================  ===========  ================  ========================
figure                  sign-off mW  instances.tsv mW  summed over
======================  ===========  ================  ========================
power_mw                46.743       46.743            all instances
internal_power_mw       37.528       37.528            internal_w column
switching_power_mw      9.209        9.209             switching_w column
leakage_power_mw        0.006        0.006             leakage_w column
clock_power_mw          4.201        4.201             clock cells traced below
sequential_power_mw     15.192       15.192            registers
combinational_power_mw  7.350        7.350             other logic
macro_power_mw          20.000       20.000            SRAMs and partitions
======================  ===========  ================  ========================

Power by unit
-------------

Cells are counted without filler and decap cells. Clock cells are those on the traced clock trees (repeaters, clock gates and clock muxes). A cell without a hierarchical name (unnamed logic, the router's repeaters and tie cells) is given to the unit of the named cells that it feeds, or to shared logic where it feeds several units. Unnamed clock cells form the clock tree row.

================  =====  =====  ============  ========  =======  =============  ========  ========
unit              cells  flops  registers mW  clock mW  SRAM mW  partitions mW  other mW  total mW
================  =====  =====  ============  ========  =======  =============  ========  ========
g_lane[*].u_lane  17014  2505   13.402        0.399     20.000   0.000          6.586     40.387
(clock tree)      645    0      0.000         3.787     0.000    0.000          0.000     3.787
(top level)       1064   91     0.498         0.000     0.000    0.000          0.428     0.926
u_input           622    114    0.807         0.000     0.000    0.000          0.118     0.926
u_readout         290    142    0.384         0.003     0.000    0.000          0.117     0.504
u_phasor          1600   266    0.101         0.011     0.000    0.000          0.022     0.135
(shared logic)    200    0      0.000         0.000     0.000    0.000          0.079     0.079
(spare cells)     340    51     0.000         0.000     0.000    0.000          0.000     0.000
total             21775  3169   15.192        4.201     20.000   0.000          7.350     46.743
================  =====  =====  ============  ========  =======  =============  ========  ========

Registers by group
------------------

Loads per cycle is the enable duty of the group's clock gate where every flop is gated (mean over its gates). For an ungated group it is the largest Q toggle rate of the group divided by twice the clock frequency (two edges per cycle would be a toggle every cycle), so it is a lower bound: the fraction of cycles in which some flop of the group changes its data.

==================================  =====  =====  ===========  ===============  ===========  =====
group                               flops  mW     uW per flop  loads per cycle  from         clock
==================================  =====  =====  ===========  ===============  ===========  =====
g_lane[*].u_lane.sum                256    1.201  4.69         0.4994           gate enable  clk
g_lane[*].u_lane.read_data          256    1.011  3.95         0.3857           gate enable  clk
g_lane[*].u_lane.pair_data          192    0.959  4.99         0.4994           gate enable  clk
g_lane[*].u_lane.slot_data          192    0.899  4.68         0.4994           gate enable  clk
g_lane[*].u_lane.prod_k2_low        76     0.600  7.89         0.2518           Q toggles    clk
g_lane[*].u_lane.prod_k3_low        76     0.591  7.77         0.2532           Q toggles    clk
g_lane[*].u_lane.prod_k1_high       68     0.579  8.52         0.2526           Q toggles    clk
g_lane[*].u_lane.prod_k3_high       68     0.571  8.40         0.2530           Q toggles    clk
g_lane[*].u_lane.prod_k2_high       68     0.568  8.36         0.2535           Q toggles    clk
g_lane[*].u_lane.prod_k1_low        76     0.565  7.44         0.2506           Q toggles    clk
g_lane[*].u_lane.pair_low           96     0.546  5.69         0.5006           gate enable  clk
g_lane[*].u_lane.rot_im             48     0.497  10.36        0.2532           Q toggles    clk
g_lane[*].u_lane.mult_sum           52     0.491  9.44         0.2519           Q toggles    clk
g_lane[*].u_lane.rot_re             48     0.483  10.06        0.2533           Q toggles    clk
g_lane[*].u_lane.mult_b             48     0.449  9.35         0.2523           Q toggles    clk
g_lane[*].u_lane.mult_a             48     0.439  9.14         0.2530           Q toggles    clk
g_lane[*].u_lane.word_data          128    0.379  2.96         0.2572           gate enable  clk
u_readout.corr_data                 128    0.353  2.76         0.2571           gate enable  clk
cfg_step_q                          64     0.350  5.47         0.0000           Q toggles    clk
g_lane[*].u_lane.prod_sc            40     0.237  5.93         0.4994           Q toggles    clk
g_lane[*].u_lane.mult_sc            40     0.235  5.87         0.4994           Q toggles    clk
g_lane[*].u_lane.rot_sc             40     0.232  5.81         0.4994           Q toggles    clk
g_lane[*].u_lane.mem_address        36     0.231  6.41         0.3748           Q toggles    clk
u_input.sample_iq                   24     0.225  9.36         0.2531           Q toggles    clk
u_input.link_iq                     24     0.212  8.84         0.2531           Q toggles    clk
g_lane[*].u_lane.last_i             64     0.171  2.68         0.0012           gate enable  clk
g_lane[*].u_lane.last_q             64     0.164  2.56         0.0012           gate enable  clk
g_lane[*].u_lane.slot_index         36     0.125  3.47         0.4994           gate enable  clk
g_lane[*].u_lane.pair_index         36     0.119  3.31         0.4994           gate enable  clk
g_lane[*].u_lane.last_delay         12     0.070  5.81         0.0003           Q toggles    clk
u_input.position_sc                 10     0.063  6.26         0.4994           Q toggles    clk
u_input.link_sc                     10     0.060  6.02         0.4994           Q toggles    clk
u_input.sample_sc                   10     0.059  5.93         0.4994           Q toggles    clk
g_lane[*].u_lane.slot_valid         4      0.053  13.22        0.4994           Q toggles    clk
g_lane[*].u_lane.issued_d1          4      0.051  12.81        0.4994           Q toggles    clk
bist_addr_q                         9      0.049  5.46         0.0000           Q toggles    clk
g_lane[*].u_lane.parity             4      0.047  11.77        0.5000           Q toggles    clk
u_phasor.index                      10     0.043  4.33         0.0015           Q toggles    clk
g_lane[*].u_lane.issued             4      0.043  10.77        0.4994           Q toggles    clk
g_lane[*].u_lane.mem_read           4      0.043  10.63        0.3857           Q toggles    clk
g_lane[*].u_lane.mem_write          4      0.039  9.79         0.3709           Q toggles    clk
g_lane[*].u_lane.capture            4      0.039  9.73         0.3857           Q toggles    clk
u_input.link_rep                    7      0.037  5.35         0.0006           Q toggles    clk
g_lane[*].u_lane.mem_enable         4      0.037  9.32         0.2425           Q toggles    clk
u_input.position_rep                7      0.037  5.25         0.0006           Q toggles    clk
cfg_windows_q                       6      0.033  5.46         0.0000           Q toggles    clk
u_input.position_window             6      0.031  5.18         0.0001           Q toggles    clk
g_lane[*].u_lane.high_pending       4      0.029  7.30         0.1284           Q toggles    clk
cfg_window_reps_q                   5      0.028  5.60         0.0000           Q toggles    clk
g_lane[*].u_lane.rot_valid          4      0.028  6.93         0.0000           Q toggles    clk
g_lane[*].u_lane.last_late          4      0.026  6.40         0.0003           Q toggles    clk
g_lane[*].u_lane.bist_en_q          4      0.025  6.34         0.0000           Q toggles    clk
u_input.position_k                  5      0.025  4.98         0.0006           Q toggles    clk
g_lane[*].u_lane.check_valid        4      0.024  6.06         0.0000           Q toggles    clk
g_lane[*].u_lane.check_bit          4      0.023  5.85         0.0000           Q toggles    clk
g_lane[*].u_lane.prod_valid         4      0.023  5.83         0.0000           Q toggles    clk
g_lane[*].u_lane.check_bit_d1       4      0.023  5.82         0.0000           Q toggles    clk
g_lane[*].u_lane.bist_ren_q         4      0.023  5.73         0.0000           Q toggles    clk
g_lane[*].u_lane.bist_fail          4      0.023  5.71         0.0000           Q toggles    clk
g_lane[*].u_lane.bist_clear_q       4      0.023  5.71         0.0000           Q toggles    clk
g_lane[*].u_lane.mult_valid         4      0.023  5.71         0.0000           Q toggles    clk
g_lane[*].u_lane.check_valid_d1     4      0.023  5.70         0.0000           Q toggles    clk
g_lane[*].u_lane.bist_wen_q         4      0.022  5.42         0.0000           Q toggles    clk
g_lane[*].u_lane.bist_men_q         4      0.022  5.41         0.0000           Q toggles    clk
g_lane[*].u_lane.word_sc            10     0.020  2.03         0.2572           gate enable  clk
g_lane[*].u_lane.prod_first         4      0.020  4.96         0.0003           Q toggles    clk
g_lane[*].u_lane.mult_first         4      0.019  4.72         0.0003           Q toggles    clk
u_readout.corr_sc                   10     0.019  1.88         0.2571           gate enable  clk
g_lane[*].u_lane.rot_first          4      0.019  4.65         0.0003           Q toggles    clk
g_lane[*].u_lane.term_c             48     0.019  0.39         0.0012           gate enable  clk
g_lane[*].u_lane.rot_last           4      0.018  4.49         0.0003           Q toggles    clk
g_lane[*].u_lane.prod_last          4      0.018  4.46         0.0003           Q toggles    clk
g_lane[*].u_lane.mult_last          4      0.018  4.44         0.0003           Q toggles    clk
g_lane[*].u_lane.term_dmc           48     0.016  0.33         0.0012           gate enable  clk
g_lane[*].u_lane.bist_addr_q        36     0.013  0.37         0.0000           gate enable  clk
g_lane[*].u_lane.slot_first         4      0.013  3.21         0.4994           gate enable  clk
g_lane[*].u_lane.pair_first         4      0.012  2.88         0.4994           gate enable  clk
g_lane[*].u_lane.pair_last          4      0.011  2.84         0.4994           gate enable  clk
u_phasor.index_hyp                  2      0.011  5.49         0.0024           Q toggles    clk
u_phasor.hyp                        2      0.011  5.42         0.0024           Q toggles    clk
g_lane[*].u_lane.term_cpd           48     0.009  0.20         0.0012           gate enable  clk
g_lane[*].u_lane.slot_last          4      0.009  2.24         0.4994           gate enable  clk
u_input.link_valid                  1      0.007  6.80         0.0000           Q toggles    clk
u_input.sample_valid                1      0.006  6.15         0.0000           Q toggles    clk
u_input.fe_ready                    1      0.005  5.49         0.0000           Q toggles    clk
u_input.replay_active               1      0.005  5.48         0.0000           Q toggles    clk
u_input.sts_busy                    1      0.005  5.48         0.0000           Q toggles    clk
cfg_loaded_q                        1      0.005  5.46         0.0000           Q toggles    clk
u_readout.readout_done              1      0.005  5.43         0.0001           Q toggles    clk
u_input.sts_tag_error               1      0.005  5.43         0.0000           Q toggles    clk
u_phasor.phase_valid                1      0.005  5.41         0.0012           Q toggles    clk
u_phasor.value_valid                1      0.005  5.41         0.0012           Q toggles    clk
u_phasor.index_valid                1      0.005  5.40         0.0012           Q toggles    clk
u_input.draining                    1      0.005  5.40         0.0001           Q toggles    clk
u_phasor.running                    1      0.005  5.40         0.0012           Q toggles    clk
bist_data_q                         1      0.005  5.39         0.0000           Q toggles    clk
bist_men_q                          1      0.005  5.39         0.0000           Q toggles    clk
bist_en_q                           1      0.005  5.38         0.0000           Q toggles    clk
bist_clear_q                        1      0.005  5.38         0.0000           Q toggles    clk
bist_wen_q                          1      0.005  5.38         0.0000           Q toggles    clk
bist_ren_q                          1      0.005  5.38         0.0000           Q toggles    clk
g_lane[*].u_lane.word_valid         1      0.005  4.91         0.0003           Q toggles    clk
u_input.sample_first                1      0.005  4.83         0.0003           Q toggles    clk
g_lane[*].u_lane.prod_window_last   1      0.005  4.80         0.0001           Q toggles    clk
g_lane[*].u_lane.prod_window_first  1      0.005  4.78         0.0001           Q toggles    clk
u_input.sample_window_last          1      0.005  4.74         0.0001           Q toggles    clk
u_input.sample_last                 1      0.004  4.40         0.0003           Q toggles    clk
u_phasor.restart                    1      0.004  4.39         0.0003           Q toggles    clk
u_readout.corr_valid                1      0.004  4.37         0.0003           Q toggles    clk
g_lane[*].u_lane.mult_window_last   1      0.004  4.15         0.0001           Q toggles    clk
g_lane[*].u_lane.rot_window_last    1      0.004  4.15         0.0001           Q toggles    clk
g_lane[*].u_lane.rot_window_first   1      0.004  4.14         0.0001           Q toggles    clk
g_lane[*].u_lane.mult_window_first  1      0.004  4.13         0.0001           Q toggles    clk
u_input.sample_window_first         1      0.004  4.12         0.0001           Q toggles    clk
u_phasor.g_terms[*].dmc_q           48     0.004  0.08         0.0012           gate enable  clk
g_lane[*].u_lane.slot_window_first  1      0.002  2.39         0.4994           gate enable  clk
g_lane[*].u_lane.pair_window_first  1      0.002  2.38         0.4994           gate enable  clk
u_phasor.phase                      64     0.002  0.04         0.0047           gate enable  clk
g_lane[*].u_lane.pair_window_last   1      0.002  2.06         0.4994           gate enable  clk
g_lane[*].u_lane.slot_window_last   1      0.002  2.06         0.4994           gate enable  clk
u_phasor.g_terms[*].cpd_q           48     0.001  0.03         0.0012           gate enable  clk
g_lane[*].u_lane.word_window_last   1      0.001  1.38         0.2572           gate enable  clk
g_lane[*].u_lane.word_window_first  1      0.001  1.38         0.2572           gate enable  clk
g_lane[*].u_lane.bist_data_q        4      0.001  0.32         0.0000           gate enable  clk
u_readout.corr_first                1      0.001  1.22         0.2571           gate enable  clk
u_readout.corr_last                 1      0.001  1.06         0.2571           gate enable  clk
u_phasor.g_terms[*].c_q             48     0.001  0.02         0.0012           gate enable  clk
g_lane[*].u_lane.last_window_first  1      0.001  0.64         0.0012           gate enable  clk
u_phasor.value_cosine               11     0.000  0.04         0.0047           gate enable  clk
u_phasor.phase_value                11     0.000  0.04         0.0047           gate enable  clk
u_phasor.value_sine                 11     0.000  0.04         0.0047           gate enable  clk
u_phasor.value_hyp                  2      0.000  0.07         0.0047           gate enable  clk
u_phasor.phase_hyp                  2      0.000  0.05         0.0047           gate enable  clk
u_phasor.quadrant                   2      0.000  0.05         0.0047           gate enable  clk
spare_*_sdfrbpq_*_*                 51     0.000  0.00                          no clock
g_lane[*].u_lane.last_window_last   1      0.000  0.01         0.0012           gate enable  clk
==================================  =====  =====  ===========  ===============  ===========  =====

1 of 136 groups could not be given a load fraction:

* spare_*_sdfrbpq_*_*: 51 of 51 flops on no traced clock

Clock tree by level
-------------------

Clock clk at 127.55 MHz. Level 1 is driven by the port.

=====  ==============  =====  =====
level  cell            count  mW
=====  ==============  =====  =====
1      sg13g2_buf_16   3      0.180
1      sg13g2_buf_8    2      0.060
2      sg13g2_inv_16   1      0.023
3      sg13g2_inv_16   2      0.051
4      sg13g2_inv_16   2      0.049
5      sg13g2_inv_16   1      0.008
5      sg13g2_inv_8    4      0.033
6      sg13g2_buf_16   1      0.036
6      sg13g2_buf_2    1      0.008
6      sg13g2_buf_8    6      0.165
7      sg13g2_buf_16   2      0.080
7      sg13g2_buf_8    5      0.130
7      sg13g2_slgcp_1  39     0.212
8      sg13g2_buf_16   40     0.423
8      sg13g2_buf_8    23     0.434
8      sg13g2_slgcp_1  4      0.008
9      sg13g2_buf_2    134    1.118
9      sg13g2_buf_4    20     0.249
9      sg13g2_inv_16   6      0.033
9      sg13g2_inv_8    98     0.244
10     sg13g2_inv_2    282    0.587
10     sg13g2_inv_4    16     0.072
all                    692    4.201
=====  ==============  =====  =====

==============================================  =====  ===========  ==========
load                                            count  least level  most level
==============================================  =====  ===========  ==========
RM_IHPSG13_1P_512x64_c2_bm_bist pin A_BIST_CLK  4      2            2
RM_IHPSG13_1P_512x64_c2_bm_bist pin A_CLK       4      2            2
antenna diodes                                  5      1            1
register clock pins                             3118   10           11
==============================================  =====  ===========  ==========

Clock gates
-----------

Direct flops sit on the gate's own GCLK net, buffered ones behind clock repeaters. GCLK pulses per cycle is a check on the enable duty, from the gated clock's toggles.

=======================================  ===========================  ======  ========  ===================================================================================================  ===========  =====================  =======  =============
gate                                     GATE net                     direct  buffered  groups                                                                                               enable duty  GCLK pulses per cycle  gate uW  tree below mW
=======================================  ===========================  ======  ========  ===================================================================================================  ===========  =====================  =======  =============
g_lane[0].u_lane.u_bist_gate.u_cell      net1444                      0       10        g_lane[*].u_lane.bist_addr_q, g_lane[*].u_lane.bist_data_q                                           0.0000       0.0000                 1.90     0.000
g_lane[0].u_lane.u_capture_gate.u_cell   g_lane[0].u_lane.capture     0       64        g_lane[*].u_lane.read_data                                                                           0.3857       0.3857                 6.88     0.047
g_lane[0].u_lane.u_last_gate.u_cell      _00356_                      0       34        g_lane[*].u_lane.last_i, g_lane[*].u_lane.last_q, g_lane[*].u_lane.last_window_first and 1 more      0.0012       0.0012                 1.90     0.000
g_lane[0].u_lane.u_pair_gate.u_cell      _00387_                      0       61        g_lane[*].u_lane.pair_data, g_lane[*].u_lane.pair_first, g_lane[*].u_lane.pair_index and 3 more      0.4994       0.4994                 8.24     0.056
g_lane[0].u_lane.u_pair_low_gate.u_cell  _00394_                      0       24        g_lane[*].u_lane.pair_low                                                                            0.5006       0.5006                 8.76     0.031
g_lane[0].u_lane.u_slot_gate.u_cell      g_lane[0].u_lane.issued_d1   0       61        g_lane[*].u_lane.slot_data, g_lane[*].u_lane.slot_first, g_lane[*].u_lane.slot_index and 3 more      0.4994       0.4994                 8.70     0.064
g_lane[0].u_lane.u_sum_gate.u_cell       g_lane[0].u_lane.slot_valid  0       64        g_lane[*].u_lane.sum                                                                                 0.4994       0.4994                 9.09     0.063
g_lane[0].u_lane.u_term_gate.u_cell      net2781                      0       36        g_lane[*].u_lane.term_c, g_lane[*].u_lane.term_cpd, g_lane[*].u_lane.term_dmc                        0.0012       0.0012                 1.91     0.000
g_lane[0].u_lane.u_word_gate.u_cell      _00323_                      0       44        g_lane[*].u_lane.word_data, g_lane[*].u_lane.word_sc, g_lane[*].u_lane.word_window_first and 1 more  0.2572       0.2571                 3.22     0.022
g_lane[1].u_lane.u_bist_gate.u_cell      net1444                      0       10        g_lane[*].u_lane.bist_addr_q, g_lane[*].u_lane.bist_data_q                                           0.0000       0.0000                 1.90     0.000
g_lane[1].u_lane.u_capture_gate.u_cell   g_lane[1].u_lane.capture     0       64        g_lane[*].u_lane.read_data                                                                           0.3857       0.3857                 7.14     0.051
g_lane[1].u_lane.u_last_gate.u_cell      _00366_                      0       32        g_lane[*].u_lane.last_i, g_lane[*].u_lane.last_q                                                     0.0012       0.0012                 1.92     0.000
g_lane[1].u_lane.u_pair_gate.u_cell      _00389_                      0       59        g_lane[*].u_lane.pair_data, g_lane[*].u_lane.pair_first, g_lane[*].u_lane.pair_index and 1 more      0.4994       0.4994                 8.84     0.055
g_lane[1].u_lane.u_pair_low_gate.u_cell  _00388_                      0       24        g_lane[*].u_lane.pair_low                                                                            0.5006       0.5006                 8.80     0.030
g_lane[1].u_lane.u_slot_gate.u_cell      g_lane[1].u_lane.issued_d1   0       59        g_lane[*].u_lane.slot_data, g_lane[*].u_lane.slot_first, g_lane[*].u_lane.slot_index and 1 more      0.4994       0.4994                 8.60     0.055
g_lane[1].u_lane.u_sum_gate.u_cell       g_lane[1].u_lane.slot_valid  0       64        g_lane[*].u_lane.sum                                                                                 0.4994       0.4994                 9.03     0.067
g_lane[1].u_lane.u_term_gate.u_cell      net2781                      0       36        g_lane[*].u_lane.term_c, g_lane[*].u_lane.term_cpd, g_lane[*].u_lane.term_dmc                        0.0012       0.0012                 1.91     0.000
g_lane[1].u_lane.u_word_gate.u_cell      _00330_                      0       32        g_lane[*].u_lane.word_data                                                                           0.2572       0.2571                 3.33     0.019
g_lane[2].u_lane.u_bist_gate.u_cell      net1446                      0       10        g_lane[*].u_lane.bist_addr_q, g_lane[*].u_lane.bist_data_q                                           0.0000       0.0000                 1.91     0.000
g_lane[2].u_lane.u_capture_gate.u_cell   g_lane[2].u_lane.capture     0       64        g_lane[*].u_lane.read_data                                                                           0.3857       0.3857                 6.85     0.047
g_lane[2].u_lane.u_last_gate.u_cell      _00376_                      0       32        g_lane[*].u_lane.last_i, g_lane[*].u_lane.last_q                                                     0.0012       0.0012                 1.92     0.000
g_lane[2].u_lane.u_pair_gate.u_cell      _00391_                      0       59        g_lane[*].u_lane.pair_data, g_lane[*].u_lane.pair_first, g_lane[*].u_lane.pair_index and 1 more      0.4994       0.4994                 8.52     0.062
g_lane[2].u_lane.u_pair_low_gate.u_cell  _00390_                      0       24        g_lane[*].u_lane.pair_low                                                                            0.5006       0.5006                 8.58     0.032
g_lane[2].u_lane.u_slot_gate.u_cell      g_lane[2].u_lane.issued_d1   0       59        g_lane[*].u_lane.slot_data, g_lane[*].u_lane.slot_first, g_lane[*].u_lane.slot_index and 1 more      0.4994       0.4994                 8.58     0.065
g_lane[2].u_lane.u_sum_gate.u_cell       g_lane[2].u_lane.slot_valid  0       64        g_lane[*].u_lane.sum                                                                                 0.4994       0.4994                 8.75     0.067
g_lane[2].u_lane.u_term_gate.u_cell      net3162                      0       36        g_lane[*].u_lane.term_c, g_lane[*].u_lane.term_cpd, g_lane[*].u_lane.term_dmc                        0.0012       0.0012                 1.91     0.000
g_lane[2].u_lane.u_word_gate.u_cell      _00337_                      0       32        g_lane[*].u_lane.word_data                                                                           0.2572       0.2571                 3.28     0.017
g_lane[3].u_lane.u_bist_gate.u_cell      net1446                      0       10        g_lane[*].u_lane.bist_addr_q, g_lane[*].u_lane.bist_data_q                                           0.0000       0.0000                 1.91     0.000
g_lane[3].u_lane.u_capture_gate.u_cell   g_lane[3].u_lane.capture     0       64        g_lane[*].u_lane.read_data                                                                           0.3857       0.3857                 6.95     0.045
g_lane[3].u_lane.u_last_gate.u_cell      _00386_                      0       32        g_lane[*].u_lane.last_i, g_lane[*].u_lane.last_q                                                     0.0012       0.0012                 1.90     0.000
g_lane[3].u_lane.u_pair_gate.u_cell      _00393_                      0       59        g_lane[*].u_lane.pair_data, g_lane[*].u_lane.pair_first, g_lane[*].u_lane.pair_index and 1 more      0.4994       0.4994                 8.84     0.057
g_lane[3].u_lane.u_pair_low_gate.u_cell  _00392_                      0       24        g_lane[*].u_lane.pair_low                                                                            0.5006       0.5006                 9.13     0.034
g_lane[3].u_lane.u_slot_gate.u_cell      net1612                      0       59        g_lane[*].u_lane.slot_data, g_lane[*].u_lane.slot_first, g_lane[*].u_lane.slot_index and 1 more      0.4994       0.4994                 9.23     0.058
g_lane[3].u_lane.u_sum_gate.u_cell       g_lane[3].u_lane.slot_valid  0       64        g_lane[*].u_lane.sum                                                                                 0.4994       0.4994                 9.02     0.070
g_lane[3].u_lane.u_term_gate.u_cell      net3162                      0       36        g_lane[*].u_lane.term_c, g_lane[*].u_lane.term_cpd, g_lane[*].u_lane.term_dmc                        0.0012       0.0012                 1.93     0.000
g_lane[3].u_lane.u_word_gate.u_cell      _00346_                      0       32        g_lane[*].u_lane.word_data                                                                           0.2572       0.2571                 3.28     0.020
u_phasor.g_terms[0].u_gate.u_cell        _00403_                      0       36        u_phasor.g_terms[*].c_q, u_phasor.g_terms[*].cpd_q, u_phasor.g_terms[*].dmc_q                        0.0012       0.0012                 1.90     0.000
u_phasor.g_terms[1].u_gate.u_cell        _00405_                      0       36        u_phasor.g_terms[*].c_q, u_phasor.g_terms[*].cpd_q, u_phasor.g_terms[*].dmc_q                        0.0012       0.0012                 1.90     0.000
u_phasor.g_terms[2].u_gate.u_cell        _00406_                      0       36        u_phasor.g_terms[*].c_q, u_phasor.g_terms[*].cpd_q, u_phasor.g_terms[*].dmc_q                        0.0012       0.0012                 1.91     0.000
u_phasor.g_terms[3].u_gate.u_cell        _00407_                      0       36        u_phasor.g_terms[*].c_q, u_phasor.g_terms[*].cpd_q, u_phasor.g_terms[*].dmc_q                        0.0012       0.0012                 1.91     0.000
u_phasor.u_phase_gate.u_cell             net1892                      0       77        u_phasor.phase, u_phasor.phase_hyp, u_phasor.phase_value                                             0.0047       0.0047                 1.93     0.001
u_phasor.u_value_gate.u_cell             u_phasor.index_valid         0       26        u_phasor.quadrant, u_phasor.value_cosine, u_phasor.value_hyp and 1 more                              0.0047       0.0047                 1.92     0.000
u_readout.u_word_gate.u_cell             g_lane[0].u_lane.word_valid  0       140       u_readout.corr_data, u_readout.corr_first, u_readout.corr_last and 1 more                            0.2571       0.2571                 3.27     0.072
=======================================  ===========================  ======  ========  ===================================================================================================  ===========  =====================  =======  =============

