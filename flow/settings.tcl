# KIT
set pdk_dir $::env(PDK_ROOT)/ihp-sg13g2
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_dir $pdk_dir/libs.ref/sg13g2_stdcell
set sram_dir $pdk_dir/libs.ref/sg13g2_sram

# Sign-off reads the platform's technology and cell LEFs, whose via rules
# differ from the kit's, so the layout is made with the same files.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_cells {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set slow_libs [list $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach cell $macro_cells {
  lappend slow_libs $sram_dir/lib/${cell}_slow_1p08V_125C.lib
}
set fast_libs [list $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach cell $macro_cells {
  lappend fast_libs $sram_dir/lib/${cell}_fast_1p32V_m55C.lib
}
set layer_rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
set site CoreSite

# DESIGN
set top m13_slice
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/$top.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/$top.sdc"}]

# Delay cells stay out of repair because the kit update withdraws them. Clock
# gates and the lockup latch come only from the RTL and the scan stitch.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllrq_1 sg13g2_dlygate4sd*}

# FLOORPLAN
# The outline is fixed since RTL freeze, where a starting utilization of 54% at an aspect of 1.6
# gave it. The core is whole sites and rows, and the margins are the 10 um pin escape rounded up.
set core_utilization 0.54
set core_aspect 1.6                     ;# width over height, long edge north
set core_sites 4104                     ;# 1,969.92 um
set core_rows 326                       ;# 1,232.28 um
set core_margin 10.0                    ;# die edge to core, room for pin escapes
set die_width 1990.08
set die_height 1254.96
set north_band 320.0                    ;# macro-free band under the north pins
# Each outer margin carries about 300 lane nets past the accumulator row on
# its side, which filled a 60 um margin, so the central channel gives it room.
set outer_margin 90.0                   ;# core edge to the macro columns, a vertical routing passage
set halo_pinless 20.0
set halo_pin 5.0                        ;# keeps the first row clear of the SRAM pin shapes
set macro_orients {R0 MX}

# Macro, column and orientation, south to north in each column. Names are
# those of the flat netlist, whose hierarchy separator is a dot.
set macro_west {
  {u_regs.u_rf.u_macro   MX}
  {u_lane1.u_es.u_macro  MX}
  {u_lane1.u_acc.u_macro R0}
}
set macro_east {
  {u_lane3.u_es.u_macro  MX}
  {u_lane3.u_acc.u_macro R0}
  {u_lane2.u_es.u_macro  MX}
  {u_lane2.u_acc.u_macro R0}
}

# PINS
set pin_layer_north Metal2
set pin_layer_west Metal3
set pin_pitch_max 10.0
# The north pins keep their release 1.0 places over the macro columns as they
# stood with 60 um outer margins, so chip integration sees the same pins.
set pin_span_west {70.16 854.98}        ;# drop bus
set pin_span_east {1135.62 1920.19}     ;# DS3 ports, a third each
set north_groups {
  {drop_data[7] drop_data[6] drop_data[5] drop_data[4] drop_data[3] drop_data[2] drop_data[1] drop_data[0]
   drop_par drop_spe drop_c1j1v1 drop_valid}
  {ds3_1_req ds3_1_strobe ds3_1_data[7] ds3_1_data[6] ds3_1_data[5] ds3_1_data[4] ds3_1_data[3] ds3_1_data[2] ds3_1_data[1] ds3_1_data[0]}
  {ds3_2_req ds3_2_strobe ds3_2_data[7] ds3_2_data[6] ds3_2_data[5] ds3_2_data[4] ds3_2_data[3] ds3_2_data[2] ds3_2_data[1] ds3_2_data[0]}
  {ds3_3_req ds3_3_strobe ds3_3_data[7] ds3_3_data[6] ds3_3_data[5] ds3_3_data[4] ds3_3_data[3] ds3_3_data[2] ds3_3_data[1] ds3_3_data[0]}
}
set west_test_pins {scan_mode scan_en scan_in[*] scan_out[*] clk rst_n}
set west_apb_pins {pclk presetn psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr irq}

# POWER GRID
set supply_pins {
  {VDD {^VDD$ ^VDD!$ ^VDDARRAY!$}}
  {VSS {^VSS$ ^VSS!$}}
}
set rail_width 0.44
set core_strap_layer TopMetal1
set core_strap_width 4.0
set core_strap_pitch 60.0
set core_strap_offset 20.0
# The 64x64 macro's VDDARRAY! band is 18.9 um tall, so pitch plus width
# stays under that and a VDD strap crosses the band in either orientation.
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 14.0

# PLACEMENT
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
set place_density 0.58
set place_seed 1
set region_density_limit 0.60

# SCAN
set scan_chains 8
set scan_map {
  {sg13g2_dfrbp_1  sg13g2_sdfrbp_1}
  {sg13g2_dfrbp_2  sg13g2_sdfrbp_2}
  {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
  {sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
}
set scan_lockup_cell sg13g2_dllrq_1
set scan_tie_cell {sg13g2_tiehi L_HI}
set scan_buffer_cell sg13g2_buf_1
set scan_strip_height 60.0              ;# serpentine strip for ordering by location
set scan_main_clock clk                  ;# the clock of the scan ports
set scan_join_reach 100.0               ;# main flops this near the other clock's flops may take its block
set scan_sync_first {stage1}            ;# first flop of sync_2ff and reset_sync

# REPAIR
# Sign-off times the slow corner at 1.12 and the fast at 0.88 times the
# extracted capacitance, and the estimates are scaled to match.
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}
set setup_margin 0.3
# The global route estimate reads some long nets lighter than extraction
# does, so repair there keeps more in hand than the target.
set grt_setup_margin 0.6
set grt_repair_rounds 3
set max_utilization 80
set report_slack 1.5                    ;# endpoints under this slack go into the unit report

# SPARE CELLS
# Groups on a lattice over the row area carry what a metal-only change of a
# few dozen gates needs, in kinds that the kit update keeps. On the updated
# kit an XOR is four NAND2 or an AND-OR-invert with two inverters, which sets
# the NAND2 and AOI shares for the parity and FEAC logic.
set spare_kinds {
  {inv   sg13g2_inv_2     2}
  {nand2 sg13g2_nand2_2   4}
  {nor2  sg13g2_nor2_2    2}
  {and2  sg13g2_and2_2    1}
  {or2   sg13g2_or2_2     1}
  {aoi   sg13g2_a22oi_1   2}
  {oai   sg13g2_o21ai_1   1}
  {mux2  sg13g2_mux2_2    1}
  {buf   sg13g2_buf_4     1}
  {flop  sg13g2_sdfrbpq_1 1}
}
set spare_tie_cell {sg13g2_tielo L_LO}
set spare_tie_fanout 8                  ;# the kit's fanout limit
set spare_max_distance 150.0            ;# um, Manhattan, from any site to every kind
set spare_area_share 0.02               ;# of the standard-cell area, a target that the distance overrides
set spare_lattice_pitch 130.0           ;# um, the farthest a site lies from a lattice point
set spare_group_width 25.0              ;# um, three rows
set spare_sample_step 5.0               ;# um

# CLOCK TREE
set clock_ports {clk pclk}
# Leaves drive as many sinks as the kit's fanout limit allows, which sign-off
# holds on clock nets too. Under a diameter of 60 um they drove 3.3 on average.
# The slew aim keeps the clock pins under sign-off's 150 ps at the typical
# corner, about 0.67 times the slow one.
set cts_cluster_size 8
set cts_cluster_diameter 200.0
set cts_max_slew 0.16                   ;# ns at the slow corner
set cts_max_skew 0.15
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_output GCLK
set clock_gate_fanout 8                 ;# registers a gate, one leaf cluster
set clock_gate_reach 200.0              ;# um, width plus height of a gate's registers, one leaf cluster
set timing_modes {func shift}           ;# timed together from the tree on
set clock_balance_port pclk
set clock_balance_reference clk
set clock_balance_buffer sg13g2_buf_4
set clock_balance_step 0.12             ;# ns that one buffer adds at the slow corner
set clock_balance_rounds 4

# The SRAMs sample their inputs about 1 ns after the clock pin, so their clock
# pins lead the registers' and meet input hold without pads.
set macro_clock_lead 0.8                ;# slow corner
set macro_clock_repeater sg13g2_buf_8
set macro_clock_repeater_distance 800.0 ;# um
set macro_clock_buffer sg13g2_buf_4
set macro_clock_buffer_step 0.12        ;# ns that one more buffer adds at the slow corner
set macro_clock_rounds 12
set hold_margin 0.1
set hold_limit 0.08                     ;# hold buffer area over cell area

# GLOBAL ROUTE
# Metal2 keeps some capacity back for pin access. Metal4 and Metal5 carry no
# cell pins and keep little, because the accumulator row leaves Metal2 and
# Metal4 only the outer margins and the central channel to cross it.
set grt_layer_adjustments {Metal1 0.3 Metal2 0.15 Metal3 0.3 Metal4 0.05 Metal5 0.1}
set grt_congestion_iterations 50
# The route leaves single tracks over the adjusted capacity at the mouths of
# the margins, which move with the placement, and detailed routing clears
# them. The stage stops above this many.
set grt_overflow_limit 30
set antenna_diode sg13g2_antennanp
set antenna_margin 30                   ;# percent below the allowed ratio
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance that
# the repair estimates with, so slew and load are repaired with that much room.
set repair_slew_margin 12               ;# percent
set repair_cap_margin 12                ;# percent

# DETAILED ROUTE
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
