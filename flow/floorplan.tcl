source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Flops are counted as their scan twins, since they are swapped before placement, and taps at
# one per 25 um of each row.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The outline was frozen with the RTL (54% of the frozen netlist at an aspect of 1.6), so a later
# netlist is placed in it and only its utilization is reported.
set width 237.60
set height 149.04
set margin 2.16
set row 0.27
set tap_area [expr {($height / $row) * ($width / 25.0 + 2) * 0.108 * $row}]
set utilization [expr {($cell_area + $macro_area + $tap_area) / ($width * $height)}]
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, taps %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $tap_area $width $height [expr {100.0 * $utilization}]]

set bank_height 84.0
set north_height 42.0
set least_gap 10.0
if {$height < $bank_height + $north_height + $least_gap} {
    error "floorplan: core height $height um leaves under $least_gap um between the bank row and the north macros"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# MACROS
proc macro_instance {master path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {/ .} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && $name eq $path} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] instances of $master at $path" }
    return [lindex $found 0]
}

proc place {master path x y orientation} {
    set inst [macro_instance $master $path]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set left $margin
set bottom $margin
set right [expr {$margin + $width}]
set top [expr {$margin + $height}]
set middle [expr {$margin + round($width / 2 / 0.054) * 0.054}]
set channel 45.0
set wide 16.72
set narrow 8.36

# Banks flush south, two back-to-back pairs either side of the centre channel. Their pins are on the
# left edge in R0, so B1 and B2 face the channel and B0 and B3 face the west and east regions.
set b1 [expr {$middle - $channel / 2 - $wide}]
set b0 [expr {$b1 - $wide}]
set b2 [expr {$middle + $channel / 2}]
set b3 [expr {$b2 + $wide}]
place fakeram_256x128 u_store.u_bank0.u_macro $b0 $bottom R0
place fakeram_256x128 u_store.u_bank1.u_macro $b1 $bottom MY
place fakeram_256x128 u_store.u_bank2.u_macro $b2 $bottom R0
place fakeram_256x128 u_store.u_bank3.u_macro $b3 $bottom MY

# Descriptors, retransmission list and configuration flush north above the bank pairs
set north [expr {$top - $north_height}]
place fakeram_256x64 u_pool.u_desc0.u_macro $b0 $north R0
place fakeram_256x64 u_pool.u_desc1.u_macro $b1 $north MY
place fakeram_256x64 u_retx.u_retx_ram.u_macro $b2 $north R0
place fakeram7_256x32 u_state.u_config_ram.u_macro $b3 $north MY

# State RAM in the north-east corner, pins west toward the scheduler's end of the channel
set state_x [expr {$right - $wide}]
place fakeram_256x128 u_state.u_state_ram.u_macro $state_x [expr {$top - $bank_height}] R0

# Status FIFO flush north between the configuration RAM and the state RAM, under the status pins.
# Its height is no multiple of the M4 pitch, so it stands up to one pitch below the edge.
set fifo_x [expr {round((($b3 + $narrow + $state_x) / 2 - $narrow / 2) / 0.054) * 0.054}]
set fifo_y [expr {floor(($top - 28.0) / 0.048) * 0.048}]
place fakeregfile_64x64 u_status_fifo.u_fifo_ram.u_macro $fifo_x $fifo_y R0

# TAPS
# Rows stop 1 um from each macro, which keeps its pin edge clear; no row piece narrower than a tap
# pitch is left beside one.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x 1.08 -halo_width_y 0.54

# PINS
# Every signal pin stands where the abstract of release 1.2 put it, because the SoC's floorplan is
# built around that abstract. flow/pins.tcl is generated from it by scripts/pin_file.py. Those pins
# came from place_pins on M4 and M5 with ingress and rst_n west, grant and output east, the status
# port and ul_clk north over the status FIFO, the TAP and scan ports south-west, and clk 0.5 um from
# the south-west corner.
source flow/pins.tcl

# in_credit came after release 1.2 and stands on the next M4 track above in_tready, with the
# ingress registers it shares the west edge with.
place_pin -pin_name {in_credit} -layer M4 -location {0.0420 90.7320} -pin_size {0.0840 0.0240}

# POWER GRID
source flow/pdn.tcl

write_db $flow_dir/1_floorplan.odb
report_design_area
