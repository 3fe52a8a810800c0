Release 2.1 in work: sign-off of the spare base and the ECO
==========================================================

Three whole runs of the sign-off command with ``--record``, side by side on one machine
at commit 8d76cf8, on the layouts of one build (``make grade-layout grade-eco-layout``),
each in its default folder (``build/signoff/NAME``): ``fmt_part_2g5`` with ``-j 3``,
``fmt_top_2g5`` and ``fmt_top_2g5_eco`` with ``-j 6`` each. With ``--record`` the
``record`` check writes the figures to ``runs/signoff.csv`` and does not compare them,
so it reads not applicable. These are not release runs: ``--release`` was not given and
the 2.2 Gb/s configurations were not run.

==================== ============== ===================================================
configuration        verdict        checks
==================== ============== ===================================================
``fmt_part_2g5``     SIGNOFF PASS   31 passed; not applicable: rebuilt, levels, record
``fmt_top_2g5``      SIGNOFF PASS   32 passed; not applicable: rebuilt, record
``fmt_top_2g5_eco``  SIGNOFF PASS   32 passed; not applicable: rebuilt, record
==================== ============== ===================================================

After these runs the partition's ``[frozen]`` table gained pins and pin order; a run of
``--only frozen`` on the same layout passed it (4 of 4 items, 0 changes).

Excerpts
--------

``fmt_part_2g5``::

  frozen   ports: 0 changes
  frozen   outline: 0 changes
  slack    setup/func/slow_1p08V_125C: 0.13476 ns (at least 0), u_channel1.u_sram.u_macro/A_DOUT[41] to u_channel1.timing_set[41]$_DFF_PN0_/D
  slack    hold/func/slow_1p08V_125C: 0.47289 ns (at least 0), march_check[1]$_DFF_PN0_/Q to march_check[2]$_DFF_PN0_/D
  slack    hold/func/fast_1p32V_m40C: 0.16376 ns (at least 0), march_check[1]$_DFF_PN0_/Q to march_check[2]$_DFF_PN0_/D
  slack    setup/shift/slow_1p08V_125C: 12.532 ns (at least 0), scan_en to u_channel0.timing_set[25]$_DFF_PN0_/SCE
  slack    hold/shift/fast_1p32V_m40C: 0.16376 ns (at least 0), march_check[1]$_DFF_PN0_/Q to march_check[2]$_DFF_PN0_/D
  ir       drop/VDD: 0.13783 % (at most 0.3), 1.65 mV at u_channel0.u_merge_unit.merged_strobe_code[187]$_DFF_PN0_ (1132.85, 419.088)
  ir       drop/VSS: 0.05775 % (at most 0.3), 0.693 mV at _19916_ (892.91, 446.287)
  power    annotated: 100 % (at least 95), of 66878 pins
  power    total: 54.85 mW on the run test=workload, mode func, corner typ_1p20V_25C
  power    period/clk_core: the workload test=workload runs clk_core at 6.4 ns, and the mode func signs it off at 6.4 ns
  mutants  all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
  mutants  control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent); see build/signoff/fmt_part_2g5/mutants/mutants.csv
  faults   spare_resized: the command exited with 1 and printed 'spare_channels_2_1_00: master sg13g2_inv_2, expected sg13g2_inv_1 (resized)'
  goals    die_area_um2: 8.4148e+05 (at most 8.415e+05)

``fmt_top_2g5``::

  frozen   ports: 0 changes
  frozen   pins: 0 changes
  frozen   pin_order: 0 changes
  frozen   outline: 0 changes
  slack    setup/func/slow_1p08V_125C: 0.10158 ns (at least 0), u_tsm_bridge.state[1]$_DFFE_PN0P_/Q to u_tsm_bridge.tsm_addr[3]$_DFFE_PN0P_/D
  slack    hold/func/slow_1p08V_125C: 0.45961 ns (at least 0), u_stream_fill.write_data[17]$_DFFE_PN0P_/Q to u_loop_buffer.u_sram_low.u_macro/A_DIN[17]
  slack    hold/func/fast_1p32V_m40C: 0.16115 ns (at least 0), u_jtag_tap.dr_shift[1]$_DFFE_PN0P_/Q to u_jtag_tap.bist_start$_DFFE_PN0P_/D
  slack    setup/shift/slow_1p08V_125C: 16.539 ns (at least 0), scan_en to u_vector_dist.g_partition[2].u_gate_part.u_gate.u_cell/SCE
  slack    hold/shift/fast_1p32V_m40C: 0.16078 ns (at least 0), s_axi_bready to u_axi_regs.s_axi_bvalid$_DFFE_PN0P_/D
  clocks   port_skew/func/slow_1p08V_125C/clk_core: 0.32024 ns (at most 0.5), u_clock_reset.axi_phase$_SDFF_PP0_/CLK at 3.469, mean 3.79; 0 of 81 port registers over
  clocks   port_skew/func/slow_1p08V_125C/clk_axi: 0.085193 ns (at most 0.5), u_axi_regs.s_axi_rdata[28]$_DFFE_PN0P_/CLK at 3.074, mean 2.989; 0 of 95 port registers over
  clocks   port_skew/func/slow_1p08V_125C/tck: 0.0030909 ns (at most 1.5), u_jtag_tap.state[2]$_DFF_PN0_/CLK at 0.7596, mean 0.7565; 0 of 10 port registers over
  ir       drop/VDD: 0.892 % (at most 1.1), 10.7 mV at u_part0 (573.76, 383.733)
  ir       drop/VSS: 0.89142 % (at most 1.1), 10.7 mV at u_part0 (573.76, 383.611)
  power    annotated: 100 % (at least 95), of 36881 pins
  power    total: 246.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
  power    period/clk_core: the workload test=workload runs clk_core at 6.4 ns, and the mode func signs it off at 6.4 ns
  power    period/tck: the workload test=workload runs tck at 50 ns, and the mode func signs it off at 50 ns
  mutants  all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent); see build/signoff/fmt_top_2g5/mutants/mutants.csv
  mutants  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
  faults   spare_missing: the command exited with 1 and printed 'spare_sequencer_05: missing (expected sg13g2_nand2_1)'
  goals    bench_mvectors_per_s: 156.25 (at least 156.25)
  goals    die_area_um2: 7.3156e+06 (at most 7.316e+06)

``fmt_top_2g5_eco``::

  frozen   ports: 0 changes
  frozen   pins: 0 changes
  frozen   pin_order: 0 changes
  frozen   outline: 0 changes
  frozen   placement: 0 changes
  frozen   base_layers: 0 changes
  frozen   clock_tree: 0 changes
  slack    setup/func/slow_1p08V_125C: 0.10151 ns (at least 0), u_tsm_bridge.state[1]$_DFFE_PN0P_/Q to u_tsm_bridge.tsm_addr[3]$_DFFE_PN0P_/D
  slack    hold/func/slow_1p08V_125C: 0.45961 ns (at least 0), u_stream_fill.write_data[17]$_DFFE_PN0P_/Q to u_loop_buffer.u_sram_low.u_macro/A_DIN[17]
  slack    hold/func/fast_1p32V_m40C: 0.16115 ns (at least 0), u_jtag_tap.dr_shift[1]$_DFFE_PN0P_/Q to u_jtag_tap.bist_start$_DFFE_PN0P_/D
  slack    setup/shift/slow_1p08V_125C: 16.539 ns (at least 0), scan_en to u_vector_dist.g_partition[2].u_gate_part.u_gate.u_cell/SCE
  slack    hold/shift/fast_1p32V_m40C: 0.16081 ns (at least 0), s_axi_bready to u_axi_regs.s_axi_bvalid$_DFFE_PN0P_/D
  clocks   port_skew/func/slow_1p08V_125C/clk_core: 0.32025 ns (at most 0.5), u_clock_reset.axi_phase$_SDFF_PP0_/CLK at 3.469, mean 3.79; 0 of 81 port registers over
  clocks   port_skew/func/slow_1p08V_125C/clk_axi: 0.085259 ns (at most 0.5), u_axi_regs.s_axi_rdata[28]$_DFFE_PN0P_/CLK at 3.074, mean 2.989; 0 of 95 port registers over
  clocks   port_skew/func/slow_1p08V_125C/tck: 0.0030909 ns (at most 1.5), u_jtag_tap.state[2]$_DFF_PN0_/CLK at 0.7596, mean 0.7565; 0 of 10 port registers over
  ir       drop/VDD: 0.892 % (at most 1.1), 10.7 mV at u_part0 (573.76, 383.733)
  ir       drop/VSS: 0.89142 % (at most 1.1), 10.7 mV at u_part0 (573.76, 383.611)
  power    annotated: 100 % (at least 95), of 36881 pins
  power    total: 246.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
  power    period/clk_core: the workload test=workload runs clk_core at 6.4 ns, and the mode func signs it off at 6.4 ns
  power    period/tck: the workload test=workload runs tck at 50 ns, and the mode func signs it off at 50 ns
  mutants  all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent); see build/signoff/fmt_top_2g5_eco/mutants/mutants.csv
  mutants  control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent); see build/signoff/fmt_top_2g5_eco/mutants/mutants.csv
  faults   eco21_freeze_cleared_by_axi_reset: caught by bench:run/test=reset_axi: BENCH FAIL, after: ERROR at cycle 7176 (45923200): STICKY reads 0000ff00, model 00000000; see build/signoff/fmt...
  faults   eco21_spare_base_netlist: caught by gatesim:final/test=reset_axi: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at cycle 7176 (45923200): STICKY reads 0000f...
  goals    bench_mvectors_per_s: 156.25 (at least 156.25)
  goals    die_area_um2: 7.3156e+06 (at most 7.316e+06)
  goals    cells_added: 0 (at most 0)
  goals    cells_removed: 0 (at most 0)
  goals    cells_resized: 0 (at most 0)
  goals    cells_moved: 0 (at most 0)
  goals    nets_rerouted: 5 (at most 12)

