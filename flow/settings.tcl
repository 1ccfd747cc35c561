# Flow settings, by stage

# kit
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set signal_layers met1-met4
set clock_layers met3-met4

# inputs that the constraints bound by set_max_delay alone
set asynchronous_inputs {rst_dsp_n rst_sys_n}

# synthesis netlist
set netlist build/synth/mouflon_trk.v

# floorplan: outline
set target_utilization 0.42
# A netlist that fills less of the frozen outline than this asks for a new outline.
set least_utilization 0.38
set macro_halo 10.0
set revision_b_share 0.1

# The outline is frozen with the RTL, at 42% of the free area on the frozen RTL's netlist (release 1.3;
# releases 1.0 to 1.2 kept 1,746.24 um, set by release 1.0's larger netlist). The floorplan still
# derives it from the netlist and stops if the two differ, so a netlist that no longer fits the frozen
# outline cannot pass unnoticed.
set frozen_die_width 2531.84
set frozen_die_height 1708.16

# The rows keep two row heights and twelve sites from every die edge, so that the rails along the
# notch edges stay inside the die.
set core_margin_x 5.52
set core_margin_y 5.44

# floorplan: macros, west to east in each row, with their orientation. The banks stand upright with
# their read edges facing each other across the gap between them. The buffers turn their read edges
# south, and the west leg turns its busy edges north.
set edge_channel 35.0
set north_row_gap 70.0
set west_leg_gap 40.0
set west_leg_row_gap 40.0
set north_row {
  {u_bank0 MXR90}
  {u_bank1 R90}
  {u_sb0 MX}
  {u_sb1 MX}
}
set west_row_a {
  {u_replica R0}
  {u_sync R0}
}
set west_row_b {
  {u_pilot_map R0}
  {u_chan_state MX}
}

# floorplan: pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set clock_pins {clk_dsp clk_sys}
set clock_pin_spacing 40.0
set north_pins {rst_dsp_n rst_sys_n scan_en scan_mode scan_in[*] scan_out[*] irq}
set north_pin_span 400.0
set packet_pins {pkt_in_valid pkt_in_ready pkt_in_data[*] pkt_in_last pkt_out_valid pkt_out_ready pkt_out_data[*] pkt_out_last}
set sample_pin_pitch 8.0
set notch_pin_setback 0.3
set pin_length 1.0

# power grid
set rail_width 0.48
set met4_stripe_width 1.6
set met4_stripe_pitch 27.14
set met5_strap_width 1.6
set met5_strap_pitch 27.56
set met5_strap_spacing 1.8
set feed_length 3.2

# Cells that break the npc spacing rule beside some neighbours keep a site free on either side at
# every legalization (conb_1 by the platform's notes, and2_0 by sign-off's DRC).
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# placement; repairs also cut every wire longer than the limit. The timing holds scan_en constant in
# both modes, so after placement no repair sees the slew on the wires of its tree, and the cut is
# what keeps them within the slew limit that sign-off measures.
set max_wire_length 800
set place_density 0.55
set logic_band_limit 0.60
set driver_distance_limit 25.0

# scan_en tree: leaf buffers for at most 64 loads within 300 um of half perimeter, then buffers for
# at most 12 of those within 800 um times their level
set scan_tree_leaf_loads 64
set scan_tree_leaf_span 300.0
set scan_tree_fanout 12
set scan_tree_span 800.0
set scan_tree_buffers {sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8}
set scan_tree_inverter sky130_fd_sc_hd__inv_4

# scan chains, by clock port, the grid of the curve that orders them (2^10 steps a side), and the
# longest hop that a register at an SRAM pin drives without a buffer of its own
set chain_clocks {
  clk_dsp {0 1 2 3 4 5 6}
  clk_sys {7}
}
set hilbert_order 10
set scan_buffer sky130_fd_sc_hd__buf_2
set scan_hop_limit 25.0
set port_buffer sky130_fd_sc_hd__buf_4

# clock tree: clock buffers by size, and leaf clusters of at most 24 sinks within 60 um
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_cluster_size 24
set clock_cluster_diameter 60.0

# bank gates: one level of clkbuf_16 behind each, and a trunk buffer beside a gate whose bank is spread,
# or one for each part of it that a tree of 800 um of wire spans
set bank_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set bank_leaf_sinks 24
set bank_leaf_diameter 100.0
set bank_gate_reach 200.0
set bank_drive_wire 800.0

# clk_dsp trunk: clkbuf_16 about 800 um apart, from the pin to a hub 20 um below the north row's
# halo and on to a tap in each column of each region. Columns are at most 650 um wide, 450 um over the
# notch and in the west leg, whose widest leaf trees set the latest tap on the outline of release 1.3,
# and 1,300 um in the strip along the north edge, where only met3 carries clock wires east and west.
# A source with fewer than 10 sinks in a column shares a neighbouring column's tap, and a column's
# bank gates get a tap of their own beside it, which drives them without a tree where they are at
# most 4 within 800 um of wire. Early taps get clkbuf_4 pads of about 0.2 ns at ss ahead of them, and then a
# smaller size where that brings them nearer. SRAM clock pins get a clkbuf_8 of their own beside them.
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_trunk_step 800.0
# A chain whose path is at most 5% over a whole number of steps keeps that number of buffers. Each
# clkbuf_16 of the trunk adds 0.40 to 0.50 ns at ss, which the balance then pads every other tap to
# when the chain is the latest, while 5% more wire (up to 840 um a buffer) adds about 0.02 ns of slew
# to the 0.31 to 0.33 ns measured after 750 to 790 um (run record, Hold after the balance).
set clock_trunk_step_excess 0.05
set clock_hub_setback 20.0
set clock_tap_width {north_edge 1300.0 north_row 650.0 north_east 450.0 elbow 650.0 west_leg 450.0}
set clock_tap_min_sinks 10
set clock_gate_tap_direct 4
set clock_pad_buffer sky130_fd_sc_hd__clkbuf_4
set clock_pad_delay 0.2
set clock_tap_sizes {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set clock_sram_buffer sky130_fd_sc_hd__clkbuf_8
# sizes that the routed balance tries for taps, pads and drive buffers, and for bank gates
set clock_balance_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set clock_balance_slew 0.3
# the balance's last round, by sizes alone, leaves points this near their group's median
set clock_balance_tolerance 0.03
set clock_balance_gate_sizes {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
# the slew at ss above which the balance's last step sizes up a register's clock driver: sign-off's
# 150 ps at tt is about 0.24 ns at ss (balance_hold.tcl), less an eighth in hand
set clock_pin_slew 0.21

# Timing repair after the tree and on the global routes, at both corners. Every repair keeps the setup
# margin, hold repair included. It is three standard deviations of the gap between the estimate on
# global routes and sign-off's slack at each end, with no credit for the estimate's pessimism on
# average (the run record on the setup margin).
set setup_margin 0.3

# Hold is repaired up to the margin and no further. Sign-off's hold slack has come out up to 0.073 ns
# below what that repair reached on the global routes.
set hold_margin 0.1

# global routing: share of each layer's tracks held back from the router's estimate
set routing_adjustments {
  met1 0.45
  met2 0.35
  met3 0.15
  met4 0.15
}

# repairs on the global routes keep this share of each slew and load limit in hand, since detailed
# routes come out longer than the global ones
set slew_margin 40
set cap_margin 30

# antennas: diodes, and a margin under the allowed ratios for the wires that detailed routing adds
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30

# detailed routing: a net is routed again when its wire is longer than this and than this many times
# the half perimeter of its pins
set detour_length 400000
set detour_ratio 2.0
# rounds of routing again the nets that are left in violations, with the nets that have a pin within
# the window of one
set violation_rounds 3
set violation_window 5.0

# fill: plain filler cells only, since decap cells placed after routing can break spacing to wires
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set physical_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1}

# files of each stage
set floorplan_db build/floorplan/floorplan.odb
set scan_db build/scan/scan.odb
set grid_db build/grid/grid.odb
set power_sources build/grid/power_sources.toml
set place_db build/place/place.odb
set chains_report build/place/chains.txt
set cts_db build/cts/cts.odb
set groute_db build/groute/groute.odb
set route_db build/route/route.odb
set balance_db build/balance/balance.odb
set final_db build/final/mouflon_trk.odb
set final_def build/final/mouflon_trk.def
set final_netlist build/final/mouflon_trk.v
