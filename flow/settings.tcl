# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $platform_dir/lef/fakeregfile_64x64.lef]
# the SRAMs have one typical view, which every corner reads
proc corner_libs {corner} {
  global lib_dir
  set files {}
  foreach vt {LVT SLVT RVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib
}
set lib_files [corner_libs SS]
set fast_lib_files [corner_libs FF]
set top utiel_tsu
set site asap7sc7p5t
# barred cells, by family
# synthesis keeps every fractional size barred, because the start is measured on the scan-replaced netlist and the
# smaller cells would take it under the floorplan check's band; from global placement on, whose timing-driven repair
# keeps the sizes it picks, the inverters, NAND, NOR, AOI, OAI, XNOR and XOR gates may take their xp33, xp5 and xp67
# sizes, which have fewer fins and less input capacitance (INVxp33 0.28 fF, INVx1 0.64 fF); on the first routed trial
# 18,000 cells took them and full load fell by 1.1 mW at 833 ps (run record 025)
# the complex gates, half adder and majority cell come in fractional sizes alone, so synthesis maps none of them and
# repair has nothing to resize into them; NAND4, NAND5, NOR4 and NOR5 likewise
set barred_fractional {A2O1A1*xp* O2A1O1*xp* HAxp* MAJIxp* NAND4xp* NAND5xp* NOR4xp* NOR5xp*}
# the delay cells are for hold repair alone, so that the hold cell counts and power classes mean what they say
set barred_delay {HB*xp67_ASAP7*}
# NAND2x1p5 and NOR2x1p5 lie between x1 and x2 (1.55 against 1.03 fF of input, 0.432 against 0.324 um wide), and
# the energy comes from sizes below x1
set barred_x1p5 {*x1p5_ASAP7*}
# RVT is read for its tap cell alone, since release 1.1's leakage was 0.07 of 21.5 mW at TT and RVT would only be slower
set barred_rvt {*_ASAP7_75t_R}
# DFFHQx4 has no scan twin, and the RTL has no negative-edge or asynchronous-reset register
set barred_registers {DFFHQx4_ASAP7* DFFLQ* DFFASR*}
set dont_use_cells [concat [lmap pattern $barred_fractional { string cat $pattern _ASAP7* }] $barred_delay $barred_x1p5 \
  $barred_rvt $barred_registers]
# SLVT is held back until the last timing repair, to keep it under 28% of the cells
set slvt_cells *_ASAP7_75t_SL
set signal_layers M2-M7
set clock_layers M4-M7

# floorplan
# the outline is frozen with the RTL, 2,834 sites by 436 rows, sized from the frozen netlist at 53% and 1.3 : 1
set core_width 153.036
set core_height 117.720
set core_margin 1.08
set macro_halo 1.5
set attribute_channel 20.0
# this gap puts an M9 strap of each net within 1.5 um of the centre of every queue SRAM, where the static drop peaks
set queue_east_gap 16.8
set queue_south_gap 15.12
# the stacked queue SRAMs stand this far apart at least, because the pin tracks leave a gap under the M4 end-of-line spacing
set stack_gap 0.1
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set west_layers {M4 M6}
set east_layers {M4 M6}
set south_layers {M5 M7}
set pin_length 0.4

# power grid
set rail_width 0.018
set mesh_pitch 5.4
set m9_width 1.2
set m9_spacing 1.5
set m9_offset 1.0
# each M8 strap lies over a rail of its own net (VDD rails at 0.27 + n x 0.54 from the core edge), so the other net's via stacks pass beside it
set m8_width 0.32
set m8_spacing 0.49
set m8_offset 1.35

# scan
set scan_chains_clk 15
set scan_chains_ring 1
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# placement
set place_density 0.64
# spare cells for metal-only changes: one cluster per grid square of about this pitch, in um, kept out of the bands
# along the west and east edges that hold this share of the port registers
set spare_pitch 35
set spare_port_share 0.75
set spare_cells {
  inverter_a INVx1_ASAP7_75t_L inverter_b INVx1_ASAP7_75t_L buffer BUFx2_ASAP7_75t_L nand NAND2x1_ASAP7_75t_L
  nor NOR2x1_ASAP7_75t_L and_or AO21x1_ASAP7_75t_L or_and OA21x2_ASAP7_75t_L xnor XNOR2x1_ASAP7_75t_L
  tie_high TIEHIx1_ASAP7_75t_L tie_low TIELOx1_ASAP7_75t_L
}
set max_fanout 24
set setup_margin 0

# clock tree
# the ungated tree toggles even at idle, where its BUFx12f leaves drew about half of the block's power
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 20
# leaf clusters of the register trees: sinks per leaf buffer, span in um, the leaf buffer and the slew aim at the
# registers in ps; an empty value leaves the builder's own choice
set clock_leaf_sinks {}
set clock_leaf_span {}
set clock_leaf_buffer {}
set clock_leaf_slew 48
# the trees of clk and ring_clk took 843 to 956 buffers together on the folded RTL where clk's was shallow, over 1,240 where deep
set clock_tree_buffer_limit 1000
# the largest offset of a unit gate's register mean, or of the always-on registers', from the mean of all registers at SS
set clock_branch_window 10
# copies of the unit gates in their branches, made by the builder; behind the unit gates its own leaves took 1,032 to
# 1,500 buffers, and with copies of the unit gates and a slew aim of 48 ps 811, at 4.53 mW of clock power on the stage's
# estimate against 5.30 mW for the 1,032 and 5.08 mW where the leaf gates were copied too (run record 027)
set clone_clock_gates 1
set clock_wire_layer M5
# each SRAM's clock buffer, the smaller first, and how long before the earliest register behind its inputs it clocks the SRAM:
# the SRAM's 50 ps hold with its 10% check derate, 8 ps hold uncertainty and the hold margin, less about 30 ps of clock to output;
# BUFx16f is left out, since it clocked the SRAMs within a picosecond of BUFx12f and drew more (run record 024)
set sram_clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_clock_lead 37
# the gates of the data input registers may be fed from higher in the tree, keeping this much of their setup slack; off,
# since it saved 46 repair cells for 25 ps more port skew and a hold miss after routing (run record 015)
set input_gate_taps 0
set input_gate_setup_reserve 20
# port and skid clock gates are copied until every copy lies within this span of its registers
set gate_span 24.0
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 20
# scan links longer than this, in um, are driven by a buffer of their own beside the launching flop
set scan_link_length 25
# leaf groups of a chain whose clock arrivals lie within one bin of this many ps follow each other by place; the shift
# links, which toggle with the functional outputs of their flops, had come to 44,600 um, 40% of it in links over 25 um
set scan_arrival_bin 5
set scan_link_buffer BUFx2_ASAP7_75t_L
# hold repair runs on global routes, whose hold slack at FF came within 3.8 ps of sign-off's at every endpoint that had
# under 15 ps of slack on the block of release 1.0 (run record 015); the repair aims at that margin and keeps nothing more in hand
set hold_repair_stages {global_route}
set hold_margin 3.8
set hold_padding 0
# extra hold asked of the inputs beyond their budget, in the flow's sessions only; none since the port delays count
# from sign-off's reference register (run record 019), where 7.0 ps had covered the flow's own pick (run record 015)
set input_hold_extra 0
# the ECO round repairs on extracted wires, whose hold slack at FF came within 2.2 ps of sign-off's on the endpoints within
# 15 ps, and keeps 6 ps more inside the block for a parent that times it flat, where hold inside a block read 4 to 6 ps
# worse than in the block's own run (run record 015)
set eco_hold_margin 8.2
# the ECO round goes once more where the router's wires left the worst hold at FF more than this under its margin
set eco_hold_settle 1.0
# setup slack at SS that the ECO round's power recovery keeps in the flow's timing, where sign-off read the worst path
# 4 to 5 ps better (run record 024)
set eco_recovery_margin 6
# hold repair takes the delay cells, each worth several buffers at the SRAM inputs
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}

# routing
set routing_adjustment 0.25
# detailed routing starts only from a global route whose setup slack at SS is at least this, in ps
set global_route_setup_floor -15
set detailed_route_limit 3600
set rc_rules $platform_dir/rcx_patterns.rules

# finish
# plain fillers only, because decap cells put in after routing can break spacing to the wires
# every flavour is offered, so that a gap takes the threshold implant of its neighbours
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set physical_cells {TAPCELL_* FILLER*}
