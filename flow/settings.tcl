# Layout settings of giraffine_dms, by stage

# Design and files
set design giraffine_dms
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
set thread_count $::env(THREADS)

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeram_256x128.lef]

# Slow corner only: placement is timed at SS
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs \
  $platform_dir/lib/NLDM/fakeram_256x64.lib \
  $platform_dir/lib/NLDM/fakeram_256x128.lib

set signal_layers M2-M7
set clock_layers M4-M7

# Floorplan
set site asap7sc7p5t
set target_utilization 0.63
set core_aspect_ratio 2.0
# Margins of 2.16 um (x) and 4.32 um (y) are whole multiples of the site, the
# row and the M1 to M5 track pitches, and keep the die at two to one as well.
set core_margin_x 2.16
set core_margin_y 4.32

# Flops are sized as their scan twins, which the floorplan swaps them for
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Macros
set sram_masters {fakeram_256x64 fakeram_256x128}
set macro_halo 2.16
# The lowest pin of an SRAM lies 0.048 um above its edge, closer than the
# 0.072 um that M4 needs from the wide obstruction of an SRAM abutting below.
# Stacked SRAMs therefore stand apart, by a whole number of M4 tracks.
set macro_stack_gap 0.288
# Columns that stand back to back keep the 0.072 um that M4 needs between two
# SRAM obstructions
set macro_abut_gap 0.072
# Rows in a channel need 14 um between the halos to get their own taps
set channel_min_width 18.5
set north_band_min_height 30.0

# Columns from west to east. Each entry is a list of {buffer master count side}
# stacked from the south edge; side is the edge that the macro pins face.
set macro_columns {
  {{u_raw_buf   fakeram_256x64  4 east}}
  {{u_green_buf fakeram_256x128 2 east}}
  {{u_green_buf fakeram_256x128 2 west} {u_rgb_buf fakeram_256x64 1 east}}
  {{u_rgb_buf   fakeram_256x64  5 west}}
}

# Pins
set stripe_pin_layer M4
set stripe_pin_pitch 0.240
set north_pin_layer M5
set north_pin_pitch 0.384
set south_pin_layer M5
set south_pin_pitch 0.192

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
# A cell rail is tapped once every M5 pitch, and a row that ends at a macro
# halo has a tap on one side only. At 10.8 um such rows dropped over 2% in the
# rails alone, so M5 comes every 2.16 um, as in the kit's own grids.
set strap_m5 {width 0.120 pitch 2.16 offset 1.08}
# Three quarters of the current goes to the SRAMs, through their M4 pins and
# the M5 straps across them. At half these densities, M6 alone dropped 28 mV
# over the east column on its way to the nearest M7 strap.
set strap_m6 {width 0.288 pitch 5.4 offset 2.7}
set strap_m7 {width 0.544 pitch 10.8 offset 5.4}
set strap_m8 {width 1.600 pitch 10.8 offset 2.7}
set strap_m9 {width 1.600 pitch 10.8 offset 2.7}
# Via cut pitches above M6 that the design rules need (V6, V7 and V8 spacing)
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# Scan
set scan_chain_max_length 1000
set scan_config_clock clk_cfg
set scan_pixel_clock clk_pix
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
set scan_output_buffer BUFx2_ASAP7_75t_R

# Placement
set place_density 0.60
# Setup margin of the repair at placement, in ps
set place_setup_margin 5

# A build's own settings (a speed grade or a derivative), which override the ones above
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
