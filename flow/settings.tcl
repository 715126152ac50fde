# LIBRARIES
set vt_flavors {L R SL}                        ;# the first gives flops, ties and clock buffers
set macro_masters {fakeram_256x128 fakeram_256x64}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# FLOORPLAN
# The outline was frozen at RTL freeze by scripts/outline_from_run.tcl, from the cells
# after synthesis, scan and the clock tree at 50% starting utilization and 1.5:1.
set target_utilization 0.50
set aspect_ratio 1.5                           ;# die width over height
set die_margin 2.16                            ;# whole rows, sites and M4 tracks
set die_width 252.720
set die_height 168.480
set frozen_cell_area 6435.3                  ;# um2 of cells at the freeze
set macro_halo 2.0                             ;# no rows within this distance of a macro
set pin_channel 15.0                           ;# between the pin edges of two facing macros
set back_gap 0.0                               ;# between the backs of two macros
set tap_distance 25

# PINS
set pin_layers {north M5 south M5 west M4}
set pin_length 0.192
set pin_edge_clearance 2.0                     ;# from a corner or a macro edge

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
# Share of each layer's tracks that the global router keeps back for pin access and
# vias. With none (r10), global routing saw 24% use of M2 and no overflow, while the
# detailed router met 30,672 markers after its first pass, most on M2 to M4. Kept back
# on M5 to M7 too, capacity left 19 overflowing edges after the tree that 18 extra
# iterations did not clear, 13 of them on M6 under the trunks' spacing rule. With
# M2 0.5, M3 0.4 and M4 0.3 (r12) the global routes detoured, and setup read -84.0 ps at
# global route against +5.2 ps with the lighter figures below on the same tree, both
# without overflow. Some of those detours survived into the detailed routes of r12's
# worst slew misses.
set route_adjustment {M2 0.3 M3 0.2}
set top_signal_layer M7

# ENGINEERING CHANGE
set eco_rounds 3                               ;# extraction, repair and route, at most
# A round is clean, and ends the stage, when its own extraction meets these. They sit 1.0 ps
# and 0.5 ps above the release floors (+3.0 ps setup at SS, +4.5 ps hold) to cover the
# difference between this extraction and sign-off's, which was under 0.1 ps in r15.
set eco_clean_setup 4.0                        ;# ps, aged at SS
set eco_clean_hold 5.0                         ;# ps, aged at SS and fresh at FF, both modes
# The repair margins sit above the clean test by what one full reroute has taken back.
# From the same repair, setup lost 2.6 ps in r14 and none in r15, so 8 ps leaves 1.4 ps
# beyond the worst loss. Hold at FF lost 0.4 to 0.5 ps in r14, r15 and a build of r15's
# commit on a second machine, so 7 ps leaves 1.5 ps beyond it.
set eco_setup_margin 8                         ;# ps, on extracted wires
set eco_hold_margin 7                          ;# ps, at the corners and ages that sign-off checks
set eco_slew_margin 10                         ;# percent of the slew and capacitance limits
set eco_split_buffer BUFx4_ASAP7_75t_R
set eco_dont_use {BUFx2_ASAP7_75t_*}
# Which signal wires a round routes again: "changed" (the changed nets and those of the
# cells beside them) or "all" (every signal wire, from the guides). In r13 both attempts of
# the changed nets stopped on DRT-1231 at pins that no change had touched, and the
# full reroute converged in 61 minutes, so "all" is the default.
set eco_reroute all
# Clock pins over eco_clock_slew at SS on the extracted wires are mended in the first
# round, 2 ps under the 50 ps limit to leave room for the wire that the fix adds above.
set eco_clock_slew 48                         ;# ps
set eco_clock_far 30                          ;# um from a leaf buffer to a far register

# M7 RESERVATION
# Tracks are counted from the die's origin at the platform's M7 offset and pitch.
set m7_offset 0.016
set m7_pitch 0.064
set m7_reserved_period 3                       ;# every third track
set m7_reserved_phase 0                        ;# track 0, 3, 6 and so on

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 4.0 offset 2.0}
set m7_strap {width 0.032 pitch 2.688}         ;# one track each for VDD and VSS, on free tracks
set m8_strap {width 1.6 spacing 2.0 pitch 21.6 offset 2.0}
set m9_strap {width 1.6 spacing 2.0 pitch 21.6 offset 2.0}
set cut_pitch {M6_M7 0.078 M7_M8 0.078 M8_M9 0.114}
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# PLACEMENT
# r10 packed the logic at 0.60 into less than half of the free core, and the tree, hold
# and repair cells then filled that band to about 70%; its detailed route did not converge
# there. The cells take about 30% of the free core after the tree, so 0.42 keeps the
# band near 50% once they have grown.
set place_density 0.42
set place_padding 1                            ;# sites on each side of a cell in global placement
set legalize_padding 1                         ;# sites on each side in detailed placement, every stage
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}
set repair_margin 15                           ;# percent of the slew and capacitance limits
# A BUFx4 at SS drives 50 um of M2 and one load at about 71 ps by the platform's RC, which
# leaves room for coupling and for the router's detours under the 90 ps limit
# (Narew-ACL specification, section Timing budgets). The repair's own default from the average layer was 151 um.
set max_wire_length 50
set port_buffer BUFx4_ASAP7_75t_L

# SCAN
set asynchronous_ports {core_rst_n reg_rst_n}
set scan_twins {DFFHQN SDFH DFFLQN SDFL}      ;# plain flop and its scan flop, same drive and flavour
set scan_enable_port scan_en
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# SPARE CELLS
# Groups of two rows, each row led by the TIELO that ties its inputs, with the
# legalization padding between cells. The mix and the lattice are derived in the
# specification (ECO readiness).
set spare_prefix spare_
set spare_flavor L
set spare_rows {
    {TIELOx1 SDFHx1 ICGx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2}
    {TIELOx1 SDFHx1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 AO22x1 XOR2x2 BUFx4 TIEHIx1}
}
set spare_pitch 44                             ;# um between lattice points on a line
set spare_dense_pitch 32                       ;# um, inside the dense regions
# Register core, counters and the stage defaults on the east side, and the stage-1 and
# stage-2 mask profiles in the band south of the rule SRAMs (r15's placement).
set spare_dense_regions {
    {196.0 28.0 250.6 140.0}
    {2.2 36.0 196.0 76.0}
}
set spare_reach 22.0                           ;# um from any row site to a spare flip-flop
set spare_search 6.0                           ;# um from a lattice point to its group
