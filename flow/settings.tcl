# platform
set kit_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set vt_flavors {R L SL}
set vt_repair {R L}
set lib_corner SS
set fast_lib_corner FF
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set layer_rc_upper {M8 8.4e-3 M9 8.9e-3}
set clock_wire_layer M5

# macros
# The make flow passes the configuration and its design file's macro masters. Each master must take
# exactly one role of the configuration, so that the floorplan, grid and checks find every macro.
foreach name {FLOW_CONFIG FLOW_MACROS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set: make passes the configuration (ufp, ufp_7200 or ufp_r2) and its macro masters"
  }
}
set flow_config $::env(FLOW_CONFIG)
set macro_masters $::env(FLOW_MACROS)
switch -- $flow_config {
  ufp - ufp_7200 {
    set replay_macro_masters {fakeram_256x128}
    set replay_macro_count 4
  }
  ufp_r2 {
    set replay_macro_masters {fakeram7_256x256}
    set replay_macro_count 2
  }
  default {
    error "unknown configuration $flow_config"
  }
}
set fifo_macro_masters {fakeregfile_64x64}
set fifo_macro_count 4
set header_macro_masters {fakeram7_64x28}
set header_macro_count 2
set role_masters [concat $replay_macro_masters $fifo_macro_masters $header_macro_masters]
if {[lsort $macro_masters] ne [lsort $role_masters]} {
  error "$flow_config places $role_masters, its design file names $macro_masters"
}

# floorplan
# The rows and sites round the core, so the outline is derived from 65.2% to keep the measured
# starting utilization at or above 65%.
set cell_area 4736.8
set macro_area 6730.0
set utilization 0.652
set aspect_ratio [expr {3.0 / 2.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_width / $aspect_ratio}]
set core_margin 2.16
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set macro_halo 2.0
set edge_clearance 14.0
set fifo_plan straddle
set replay_bay 32.6
set fifo_gap 3.5

# macro plans
# Both grades hold their replay pairs at the south corners (south_pairs). The derivative's two replay
# macros take the north-west corner and either the north-east (north) or the south-east corner
# (diagonal, diagonal_column), the only places that leave the frozen PHY and read-data pins clear. It
# takes diagonal_column, whose central FIFO column leaves both replay pin edges an open bay.
# FLOW_MACRO_PLAN overrides the plan for a trial.
set replay_plan [dict get {ufp south_pairs ufp_7200 south_pairs ufp_r2 diagonal_column} $flow_config]
if {[info exists ::env(FLOW_MACRO_PLAN)] && $::env(FLOW_MACRO_PLAN) ne ""} {
  set replay_plan $::env(FLOW_MACRO_PLAN)
}
# edges that each role must be flush with, and the roles whose macros, when flush with the south or
# north edge, must keep their halo off the footprint's pins there
if {$replay_plan eq "south_pairs"} {
  set macro_edges {replay S header N}
  set pin_span_roles {}
} else {
  set macro_edges {replay {N S}}
  set pin_span_roles {replay header}
}

# spare cells
# One cluster: three inverters, three buffers, two NAND2, two NOR2, AOI21, OAI21, AOI22, OAI22, XOR2,
# XNOR2, two flops and a TIEHI, with the TIELO that ties the data inputs. Clusters are added until every row place
# lies within the reach of one, a little inside the 25 um that the spare map promises.
set spare_prefix spare_
set spare_vt R
set spare_cells {INVx2 INVx2 INVx2 BUFx2 BUFx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1
  XOR2x1 XNOR2x1 DFFHQNx1 DFFHQNx1 TIEHIx1 TIELOx1}
set spare_pitch 25.0
set spare_reach 22.0

# pins
# Both grades take their pins from one footprint, written from release 1.5's final layout, and the die,
# rows and macros that the floorplan derives must equal the footprint's. Its pins lie on these layers.
set footprint_def floorplan/ufp_footprint.def
set pin_layers_hor {M4 M6}
set pin_layers_ver {M5 M7}

# scan
set scan_chain_count 16
set scan_band_height 5.4
set scan_swap {DFFHQN SDFH DFFLQN SDFL}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# power grid
set rail_width 0.018
set strap_m5 {0.12 5.4 0.3}
set strap_m6 {0.288 5.4 0.513}
set strap_m7 {0.544 10.8 2.0}
# M8 carries no signals, so its straps are twice as dense as M9's. Each M8 strap lies over the M6
# strap of its rail and each M9 strap over an M7 strap, so that the vias stack and no current runs
# along M7 or M8 to reach the next via.
set mesh_m8 {1.6 5.4 0.513}
set mesh_m9 {1.6 10.8 2.0}
set macro_strap_m5 {0.12 5.4 1.0}
set small_macro_strap_m5 {0.312 1.08 0.3}
set header_strap_m7 {0.544 5.4 1.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set repair_slew_margin 20
set repair_cap_margin 20
set port_buffer_cell BUFx2_ASAP7_75t_R

# report
set derate_late 1.05
set derate_early 0.95
set setup_uncertainty 28
set hold_uncertainty 8
# the stage reports' setup goal, as a share of the grade's core_clk period (-47 ps at 941.18 ps)
set slack_goal_share -0.05

# clock tree
set clock_regions {ingress replay assembly response}
# Trunk nets run on the upper layers at double spacing. The router drops a double width on M5 to M7,
# whose cuts cannot be as wide, so the rule leaves the width as it is.
set trunk_layers M5-M7
set trunk_spacing {M5:M7 *2}
set trunk_cell BUFx12f_ASAP7_75t_R
set hub_cell BUFx16f_ASAP7_75t_R
# The netlist's ICGx1 in RVT gives way to ICGx2 in LVT, which took the gate delay at SS from 26 to 38 ps
# down to 20 to 25 ps.
set gate_cell ICGx2_ASAP7_75t_L
# sizes that a regional gate may take once its leaf tree stands
set regional_gate_cells {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set gate_search_step 1.0
set trunk_step 60.0
set pad_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# Extraction after routing takes 9 to 18 ps off this estimate of the trunk, so the aim stands that
# far and about 15 ps more above the window's floor, which puts the routed trunk near the middle.
set gate_aim 152.0
set pad_tolerance 8.0
set pad_slack 6.0
# A reach of 90 um between tree buffers gave trees about 20 ps shorter than the default here.
set tree_reach 90
set macro_cell BUFx12f_ASAP7_75t_R
set macro_tap_cell BUFx12f_ASAP7_75t_R
set macro_reach 90.0
set macro_stage 30.0
set macro_lead 10.0
set macro_tries 12
# a ps that an SRAM chain adds to the branch it hangs on weighs as much as this many ps of miss at its pin
set macro_disturbance_weight 5.0
# An SRAM clock pin loads 25 fF. Its own gate in ICGx5 and low threshold keeps the pin's transition
# under 60 ps at the typical corner.
set sram_gate_cell ICGx5_ASAP7_75t_L
# the gate's own delay into its pin, 47 to 61 ps at SS
set sram_gate_stage 55.0
# SRAM line of the insertion budget: late arrivals at SS at the gate's input and at the macro's pin
set sram_input_ceiling 285.0
set sram_pin_ceiling 345.0
set cts_setup_margin 20.0
set cts_hold_margin 10.0

# global route
# The hold margin is wide because extraction after routing took about 6 ps off the fast corner's hold
# slack, and sign-off's extraction a further 6 ps.
set grt_setup_margin 20.0
set grt_hold_margin 18.0
# Routed, the wire from scan_in[1] to its first flop (92 um, on M6) held 40% less than its global-route
# estimate, and that path lost 28 ps of hold slack where register paths lost about 6 ps.
set port_hold_share 0.4

# eco
# The flow's extraction read hold 1.5 to 3 ps better than sign-off's on the same routed layouts, so
# the hold margin is wider than that.
set eco_hold_margin 5.0
# Recovery holds 25 ps of setup and routes again. An end that enters it under 25 ps can lose a little to
# the new wires with no change of recovery's to blame, which stops that stage (DDR5-7200 at 20.3 ps after
# this stage), so the repair here reaches past that margin.
set eco_setup_margin 30.0
set eco_rounds 3

# recovery
# The flow's extraction read setup 6 to 9 ps worse than sign-off's and hold 1.5 to 3 ps better, so
# only the hold margin has to cover that difference. Each step works down its slack floors, in ps.
set recover_setup_margin 25.0
set recover_hold_margin 5.0
set recover_swap_slack {200 150 120 100 80 65 50 40 30 20}
set recover_size_slack {150 80 50 30}
set recover_rounds 3
