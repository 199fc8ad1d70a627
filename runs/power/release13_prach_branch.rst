Power of prach_branch, release 1.3 at the workload
==================================================

Written by ``scripts/power_breakdown.py`` from the partition sign-off of release 1.3's release run (``make eco-signoff`` at commit ``8a7eab7``), whose layout is release 1.2's, verdict PASS. Power is sign-off's typical-corner figure over 178803 ns of the workload.

Sign-off figures
----------------

======================  ===========  ================  ========================
figure                  sign-off mW  instances.tsv mW  summed over
======================  ===========  ================  ========================
power_mw                55.263       55.263            all instances
internal_power_mw       44.264       44.264            internal_w column
switching_power_mw      10.992       10.992            switching_w column
leakage_power_mw        0.007        0.007             leakage_w column
clock_power_mw          8.105        8.105             clock cells traced below
sequential_power_mw     18.603       18.603            registers
combinational_power_mw  8.554        8.554             other logic
macro_power_mw          20.002       20.002            SRAMs and partitions
======================  ===========  ================  ========================

Power by unit
-------------

Cells are counted without filler and decap cells. Clock cells are those on the traced clock trees (repeaters, clock gates and clock muxes). A cell without a hierarchical name (unnamed logic, the router's repeaters and tie cells) is given to the unit of the named cells that it feeds, or to shared logic where it feeds several units. Unnamed clock cells form the clock tree row.

================  =====  =====  ============  ========  =======  =============  ========  ========
unit              cells  flops  registers mW  clock mW  SRAM mW  partitions mW  other mW  total mW
================  =====  =====  ============  ========  =======  =============  ========  ========
g_lane[*].u_lane  18786  2505   15.864        0.224     20.002   0.000          7.546     43.636
(clock tree)      602    0      0.000         7.873     0.000    0.000          0.000     7.873
(top level)       1247   91     0.508         0.000     0.000    0.000          0.697     1.205
u_input           603    114    0.813         0.000     0.000    0.000          0.118     0.931
u_readout         565    142    0.838         0.000     0.000    0.000          0.078     0.915
u_phasor          1632   266    0.580         0.008     0.000    0.000          0.003     0.591
(shared logic)    198    0      0.000         0.000     0.000    0.000          0.112     0.112
(spare cells)     340    51     0.000         0.000     0.000    0.000          0.000     0.000
total             23973  3169   18.603        8.105     20.002   0.000          8.554     55.263
================  =====  =====  ============  ========  =======  =============  ========  ========

Registers by group
------------------

Loads per cycle is the enable duty of the group's clock gate where every flop is gated (mean over its gates). For an ungated group it is the largest Q toggle rate of the group divided by twice the clock frequency (two edges per cycle would be a toggle every cycle), so it is a lower bound: the fraction of cycles in which some flop of the group changes its data.

==================================  =====  =====  ===========  ===============  ===========  =====
group                               flops  mW     uW per flop  loads per cycle  from         clock
==================================  =====  =====  ===========  ===============  ===========  =====
g_lane[*].u_lane.sum                256    1.688  6.59         0.1296           Q toggles    clk
g_lane[*].u_lane.slot_data          192    1.319  6.87         0.1280           Q toggles    clk
g_lane[*].u_lane.pair_data          192    1.268  6.61         0.1281           Q toggles    clk
g_lane[*].u_lane.read_data          256    1.036  4.05         0.3857           gate enable  clk
g_lane[*].u_lane.word_data          128    0.773  6.04         0.0660           Q toggles    clk
u_readout.corr_data                 128    0.764  5.97         0.0660           Q toggles    clk
g_lane[*].u_lane.pair_low           96     0.628  6.54         0.1283           Q toggles    clk
g_lane[*].u_lane.prod_k3_low        76     0.596  7.85         0.2532           Q toggles    clk
g_lane[*].u_lane.prod_k2_low        76     0.591  7.78         0.2518           Q toggles    clk
g_lane[*].u_lane.prod_k3_high       68     0.577  8.49         0.2530           Q toggles    clk
g_lane[*].u_lane.prod_k1_high       68     0.574  8.45         0.2526           Q toggles    clk
g_lane[*].u_lane.prod_k1_low        76     0.568  7.47         0.2506           Q toggles    clk
g_lane[*].u_lane.prod_k2_high       68     0.566  8.32         0.2535           Q toggles    clk
g_lane[*].u_lane.rot_im             48     0.510  10.63        0.2532           Q toggles    clk
g_lane[*].u_lane.rot_re             48     0.499  10.39        0.2533           Q toggles    clk
g_lane[*].u_lane.mult_sum           52     0.487  9.36         0.2519           Q toggles    clk
g_lane[*].u_lane.mult_b             48     0.447  9.32         0.2523           Q toggles    clk
g_lane[*].u_lane.mult_a             48     0.446  9.29         0.2530           Q toggles    clk
cfg_step_q                          64     0.357  5.58         0.0000           Q toggles    clk
u_phasor.phase                      64     0.303  4.73         0.0006           Q toggles    clk
g_lane[*].u_lane.last_i             64     0.287  4.48         0.0004           Q toggles    clk
g_lane[*].u_lane.last_q             64     0.283  4.42         0.0004           Q toggles    clk
g_lane[*].u_lane.rot_sc             40     0.240  5.99         0.4994           Q toggles    clk
g_lane[*].u_lane.mult_sc            40     0.235  5.88         0.4994           Q toggles    clk
g_lane[*].u_lane.prod_sc            40     0.235  5.86         0.4994           Q toggles    clk
g_lane[*].u_lane.mem_address        36     0.231  6.42         0.3748           Q toggles    clk
u_input.sample_iq                   24     0.226  9.40         0.2531           Q toggles    clk
u_input.link_iq                     24     0.213  8.90         0.2531           Q toggles    clk
g_lane[*].u_lane.bist_addr_q        36     0.204  5.66         0.0000           Q toggles    clk
g_lane[*].u_lane.pair_index         36     0.194  5.39         0.2491           Q toggles    clk
g_lane[*].u_lane.slot_index         36     0.190  5.29         0.2491           Q toggles    clk
g_lane[*].u_lane.last_delay         12     0.070  5.82         0.0003           Q toggles    clk
u_input.position_sc                 10     0.064  6.41         0.4994           Q toggles    clk
u_input.link_sc                     10     0.062  6.18         0.4994           Q toggles    clk
u_input.sample_sc                   10     0.061  6.07         0.4994           Q toggles    clk
g_lane[*].u_lane.word_sc            10     0.056  5.56         0.1284           Q toggles    clk
u_readout.corr_sc                   10     0.054  5.40         0.1284           Q toggles    clk
g_lane[*].u_lane.issued_d1          4      0.053  13.29        0.4994           Q toggles    clk
u_phasor.value_cosine               11     0.052  4.70         0.0014           Q toggles    clk
bist_addr_q                         9      0.050  5.51         0.0000           Q toggles    clk
u_phasor.phase_value                11     0.049  4.49         0.0015           Q toggles    clk
g_lane[*].u_lane.issued             4      0.049  12.21        0.4994           Q toggles    clk
g_lane[*].u_lane.slot_valid         4      0.047  11.75        0.4994           Q toggles    clk
u_phasor.value_sine                 11     0.047  4.27         0.0012           Q toggles    clk
g_lane[*].u_lane.parity             4      0.045  11.33        0.5000           Q toggles    clk
u_phasor.index                      10     0.045  4.45         0.0015           Q toggles    clk
g_lane[*].u_lane.mem_write          4      0.042  10.57        0.3709           Q toggles    clk
g_lane[*].u_lane.mem_read           4      0.041  10.31        0.3857           Q toggles    clk
g_lane[*].u_lane.capture            4      0.041  10.29        0.3857           Q toggles    clk
u_input.position_rep                7      0.035  4.96         0.0006           Q toggles    clk
u_input.link_rep                    7      0.035  4.95         0.0006           Q toggles    clk
cfg_windows_q                       6      0.033  5.58         0.0000           Q toggles    clk
g_lane[*].u_lane.mem_enable         4      0.033  8.33         0.2425           Q toggles    clk
g_lane[*].u_lane.high_pending       4      0.033  8.26         0.1284           Q toggles    clk
u_input.position_window             6      0.032  5.34         0.0001           Q toggles    clk
g_lane[*].u_lane.prod_valid         4      0.031  7.83         0.0000           Q toggles    clk
cfg_window_reps_q                   5      0.029  5.84         0.0000           Q toggles    clk
g_lane[*].u_lane.rot_valid          4      0.027  6.71         0.0000           Q toggles    clk
g_lane[*].u_lane.mult_valid         4      0.026  6.55         0.0000           Q toggles    clk
g_lane[*].u_lane.bist_wen_q         4      0.026  6.47         0.0000           Q toggles    clk
u_input.position_k                  5      0.025  5.04         0.0006           Q toggles    clk
g_lane[*].u_lane.bist_men_q         4      0.025  6.15         0.0000           Q toggles    clk
g_lane[*].u_lane.last_late          4      0.024  6.12         0.0003           Q toggles    clk
g_lane[*].u_lane.check_valid_d1     4      0.024  6.11         0.0000           Q toggles    clk
g_lane[*].u_lane.bist_ren_q         4      0.024  6.00         0.0000           Q toggles    clk
g_lane[*].u_lane.check_bit_d1       4      0.024  5.91         0.0000           Q toggles    clk
g_lane[*].u_lane.check_bit          4      0.024  5.89         0.0000           Q toggles    clk
g_lane[*].u_lane.check_valid        4      0.023  5.82         0.0000           Q toggles    clk
g_lane[*].u_lane.bist_fail          4      0.023  5.76         0.0000           Q toggles    clk
g_lane[*].u_lane.bist_clear_q       4      0.023  5.72         0.0000           Q toggles    clk
g_lane[*].u_lane.bist_data_q        4      0.023  5.71         0.0000           Q toggles    clk
g_lane[*].u_lane.pair_first         4      0.023  5.67         0.0003           Q toggles    clk
g_lane[*].u_lane.slot_first         4      0.022  5.52         0.0003           Q toggles    clk
g_lane[*].u_lane.bist_en_q          4      0.022  5.51         0.0000           Q toggles    clk
g_lane[*].u_lane.prod_last          4      0.022  5.43         0.0003           Q toggles    clk
g_lane[*].u_lane.term_cpd           48     0.021  0.45         0.0012           gate enable  clk
g_lane[*].u_lane.rot_first          4      0.021  5.19         0.0003           Q toggles    clk
g_lane[*].u_lane.pair_last          4      0.020  4.95         0.0003           Q toggles    clk
g_lane[*].u_lane.mult_first         4      0.019  4.84         0.0003           Q toggles    clk
g_lane[*].u_lane.prod_first         4      0.019  4.76         0.0003           Q toggles    clk
g_lane[*].u_lane.rot_last           4      0.019  4.72         0.0003           Q toggles    clk
g_lane[*].u_lane.mult_last          4      0.019  4.68         0.0003           Q toggles    clk
g_lane[*].u_lane.slot_last          4      0.019  4.64         0.0003           Q toggles    clk
g_lane[*].u_lane.term_c             48     0.016  0.33         0.0012           gate enable  clk
u_phasor.index_hyp                  2      0.011  5.61         0.0024           Q toggles    clk
u_phasor.phase_hyp                  2      0.011  5.60         0.0024           Q toggles    clk
u_phasor.value_hyp                  2      0.011  5.60         0.0024           Q toggles    clk
u_phasor.hyp                        2      0.011  5.54         0.0024           Q toggles    clk
g_lane[*].u_lane.term_dmc           48     0.010  0.21         0.0012           gate enable  clk
u_phasor.quadrant                   2      0.009  4.53         0.0012           Q toggles    clk
u_input.link_valid                  1      0.007  6.87         0.0000           Q toggles    clk
u_input.sample_valid                1      0.006  6.22         0.0000           Q toggles    clk
u_input.replay_active               1      0.006  5.92         0.0000           Q toggles    clk
u_readout.readout_done              1      0.006  5.84         0.0001           Q toggles    clk
u_input.draining                    1      0.006  5.83         0.0001           Q toggles    clk
u_input.sts_busy                    1      0.006  5.76         0.0000           Q toggles    clk
u_input.fe_ready                    1      0.006  5.58         0.0000           Q toggles    clk
cfg_loaded_q                        1      0.006  5.58         0.0000           Q toggles    clk
u_input.sts_tag_error               1      0.006  5.52         0.0000           Q toggles    clk
u_phasor.phase_valid                1      0.006  5.51         0.0012           Q toggles    clk
u_phasor.index_valid                1      0.006  5.51         0.0012           Q toggles    clk
u_phasor.running                    1      0.006  5.51         0.0012           Q toggles    clk
bist_data_q                         1      0.006  5.51         0.0000           Q toggles    clk
bist_clear_q                        1      0.006  5.51         0.0000           Q toggles    clk
bist_men_q                          1      0.006  5.50         0.0000           Q toggles    clk
bist_ren_q                          1      0.006  5.50         0.0000           Q toggles    clk
bist_wen_q                          1      0.006  5.50         0.0000           Q toggles    clk
bist_en_q                           1      0.006  5.50         0.0000           Q toggles    clk
u_phasor.value_valid                1      0.006  5.50         0.0012           Q toggles    clk
u_input.sample_window_last          1      0.005  5.48         0.0001           Q toggles    clk
u_readout.corr_valid                1      0.005  4.80         0.0003           Q toggles    clk
u_input.sample_first                1      0.005  4.56         0.0003           Q toggles    clk
g_lane[*].u_lane.word_valid         1      0.005  4.56         0.0003           Q toggles    clk
g_lane[*].u_lane.mult_window_first  1      0.005  4.51         0.0001           Q toggles    clk
u_phasor.restart                    1      0.004  4.49         0.0003           Q toggles    clk
u_readout.corr_last                 1      0.004  4.48         0.0002           Q toggles    clk
u_input.sample_last                 1      0.004  4.48         0.0003           Q toggles    clk
u_input.sample_window_first         1      0.004  4.26         0.0001           Q toggles    clk
g_lane[*].u_lane.slot_window_last   1      0.004  4.19         0.0001           Q toggles    clk
g_lane[*].u_lane.prod_window_last   1      0.004  4.19         0.0001           Q toggles    clk
g_lane[*].u_lane.rot_window_last    1      0.004  4.19         0.0001           Q toggles    clk
g_lane[*].u_lane.mult_window_last   1      0.004  4.19         0.0001           Q toggles    clk
g_lane[*].u_lane.pair_window_last   1      0.004  4.19         0.0001           Q toggles    clk
g_lane[*].u_lane.last_window_last   1      0.004  4.18         0.0002           Q toggles    clk
g_lane[*].u_lane.prod_window_first  1      0.004  4.18         0.0001           Q toggles    clk
g_lane[*].u_lane.rot_window_first   1      0.004  4.18         0.0001           Q toggles    clk
g_lane[*].u_lane.pair_window_first  1      0.004  4.18         0.0001           Q toggles    clk
g_lane[*].u_lane.slot_window_first  1      0.004  4.18         0.0001           Q toggles    clk
g_lane[*].u_lane.last_window_first  1      0.004  4.18         0.0002           Q toggles    clk
g_lane[*].u_lane.word_window_first  1      0.004  4.17         0.0002           Q toggles    clk
u_readout.corr_first                1      0.004  4.17         0.0002           Q toggles    clk
g_lane[*].u_lane.word_window_last   1      0.004  4.17         0.0002           Q toggles    clk
u_phasor.g_terms[*].c_q             48     0.002  0.05         0.0012           gate enable  clk
u_phasor.g_terms[*].dmc_q           48     0.001  0.02         0.0012           gate enable  clk
u_phasor.g_terms[*].cpd_q           48     0.001  0.02         0.0012           gate enable  clk
spare_*_sdfrbpq_*_*                 51     0.000  0.00                          no clock
==================================  =====  =====  ===========  ===============  ===========  =====

1 of 136 groups could not be given a load fraction:

* spare_*_sdfrbpq_*_*: 51 of 51 flops on no traced clock

Clock tree by level
-------------------

Clock clk at 127.55 MHz. Level 1 is driven by the port.

=====  ==============  =====  =====
level  cell            count  mW
=====  ==============  =====  =====
1      sg13g2_buf_16   3      0.174
1      sg13g2_buf_8    2      0.060
2      sg13g2_inv_16   1      0.022
3      sg13g2_inv_16   2      0.046
4      sg13g2_inv_8    2      0.026
5      sg13g2_inv_8    4      0.030
6      sg13g2_buf_16   4      0.150
6      sg13g2_buf_8    1      0.015
7      sg13g2_buf_16   2      0.090
7      sg13g2_buf_8    8      0.254
7      sg13g2_slgcp_1  12     0.044
8      sg13g2_buf_16   13     0.106
8      sg13g2_buf_8    67     1.418
9      sg13g2_buf_16   3      0.072
9      sg13g2_buf_8    342    5.168
9      sg13g2_inv_16   6      0.044
9      sg13g2_inv_8    31     0.143
10     sg13g2_inv_8    115    0.244
all                    618    8.105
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

======================================  ========================  ======  ========  =============================================================================  ===========  =====================  =======  =============
gate                                    GATE net                  direct  buffered  groups                                                                         enable duty  GCLK pulses per cycle  gate uW  tree below mW
======================================  ========================  ======  ========  =============================================================================  ===========  =====================  =======  =============
g_lane[0].u_lane.u_capture_gate.u_cell  g_lane[0].u_lane.capture  0       64        g_lane[*].u_lane.read_data                                                     0.3857       0.3857                 7.10     0.066
g_lane[0].u_lane.u_term_gate.u_cell     net2809                   0       36        g_lane[*].u_lane.term_c, g_lane[*].u_lane.term_cpd, g_lane[*].u_lane.term_dmc  0.0012       0.0012                 1.92     0.000
g_lane[1].u_lane.u_capture_gate.u_cell  g_lane[1].u_lane.capture  0       64        g_lane[*].u_lane.read_data                                                     0.3857       0.3857                 6.98     0.066
g_lane[1].u_lane.u_term_gate.u_cell     net2809                   0       36        g_lane[*].u_lane.term_c, g_lane[*].u_lane.term_cpd, g_lane[*].u_lane.term_dmc  0.0012       0.0012                 1.92     0.000
g_lane[2].u_lane.u_capture_gate.u_cell  g_lane[2].u_lane.capture  0       64        g_lane[*].u_lane.read_data                                                     0.3857       0.3857                 7.08     0.068
g_lane[2].u_lane.u_term_gate.u_cell     net3677                   0       36        g_lane[*].u_lane.term_c, g_lane[*].u_lane.term_cpd, g_lane[*].u_lane.term_dmc  0.0012       0.0012                 1.93     0.000
g_lane[3].u_lane.u_capture_gate.u_cell  net2057                   0       64        g_lane[*].u_lane.read_data                                                     0.3857       0.3857                 7.41     0.066
g_lane[3].u_lane.u_term_gate.u_cell     net3677                   0       36        g_lane[*].u_lane.term_c, g_lane[*].u_lane.term_cpd, g_lane[*].u_lane.term_dmc  0.0012       0.0012                 1.94     0.000
u_phasor.g_terms[0].u_gate.u_cell       _00293_                   0       36        u_phasor.g_terms[*].c_q, u_phasor.g_terms[*].cpd_q, u_phasor.g_terms[*].dmc_q  0.0012       0.0012                 1.93     0.000
u_phasor.g_terms[1].u_gate.u_cell       _00295_                   0       36        u_phasor.g_terms[*].c_q, u_phasor.g_terms[*].cpd_q, u_phasor.g_terms[*].dmc_q  0.0012       0.0012                 1.93     0.000
u_phasor.g_terms[2].u_gate.u_cell       _00296_                   0       36        u_phasor.g_terms[*].c_q, u_phasor.g_terms[*].cpd_q, u_phasor.g_terms[*].dmc_q  0.0012       0.0012                 1.93     0.000
u_phasor.g_terms[3].u_gate.u_cell       _00297_                   0       36        u_phasor.g_terms[*].c_q, u_phasor.g_terms[*].cpd_q, u_phasor.g_terms[*].dmc_q  0.0012       0.0012                 1.93     0.000
======================================  ========================  ======  ========  =============================================================================  ===========  =====================  =======  =============

