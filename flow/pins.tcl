# Pin placement

# Bits of a port, lowest index first
proc port_bits {base} {
    set names [lsort -unique [lmap port [get_ports -quiet $base] { get_full_name $port }]]
    if {![llength $names]} { error "no port matches $base" }
    lsort -command {apply {{a b} {
        regexp {\[(\d+)\]$} $a -> i
        regexp {\[(\d+)\]$} $b -> j
        expr {[info exists i] && [info exists j] ? $i - $j : [string compare $a $b]}
    }}} $names
}

# Spread pins evenly along one edge between two coordinates
proc place_along {edge from to names} {
    set count [llength $names]
    set step [expr {($to - $from) / ($count + 1.0)}]
    set die [[ord::get_db_block] getDieArea]
    set die_x1 [ord::dbu_to_microns [$die xMax]]
    set die_y1 [ord::dbu_to_microns [$die yMax]]
    set i 0
    foreach name $names {
        incr i
        set along [expr {$from + $i * $step}]
        switch -- $edge {
            west  { set layer $::floorplan(pin_layer_h); set location [list 0 [snap $along $::floorplan(track_y)]] }
            east  { set layer $::floorplan(pin_layer_h); set location [list $die_x1 [snap $along $::floorplan(track_y)]] }
            south { set layer $::floorplan(pin_layer_v); set location [list [snap $along $::floorplan(track_x)] 0] }
            north { set layer $::floorplan(pin_layer_v); set location [list [snap $along $::floorplan(track_x)] $die_y1] }
        }
        if {$layer eq $::floorplan(pin_layer_h)} { set size {1.2 0.2} } else { set size {0.2 1.2} }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

lassign [plan_macro_rows] south north
set top [expr {$north + $macro_width}]
set layout {}
foreach {name kind x0 x1 details} [plan_layout] { dict set layout $name [list $x0 $x1] }

# Framer streams on the west edge, receive and transmit of stream k together, stream 0 southmost
set stream_height [expr {$floorplan(core_height) / 4.0}]
for {set k 0} {$k < 4} {incr k} {
    set names {}
    foreach base {fr_rx_valid fr_rx_last fr_rx_ready fr_tx_ready fr_tx_valid fr_tx_last} {
        lappend names [lindex [port_bits $base] $k]
    }
    set data_rx [lrange [port_bits fr_rx_data] [expr {32 * $k}] [expr {32 * $k + 31}]]
    set data_tx [lrange [port_bits fr_tx_data] [expr {32 * $k}] [expr {32 * $k + 31}]]
    set names [concat [lrange $names 0 1] $data_rx [lrange $names 2 3] [lrange $names 4 5] $data_tx]
    set from [expr {[core_y0] + $k * $stream_height}]
    place_along west $from [expr {$from + $stream_height}] $names
}

# Fabric map port on the east edge: the low data word beside the low banks, the high word beside
# the high banks, each bit level with its banks' data pins, and the controls where they meet
set data [port_bits fab_rd_data]
set controls [concat [port_bits fab_rd_en] [port_bits fab_rd_addr] [port_bits fab_swap_ack] \
                     [port_bits fab_swap_req] [port_bits fab_rd_valid]]
set control_span [expr {2.0 * [llength $controls]}]
place_along east $south [expr {$north - $control_span}] [lrange $data 0 63]
place_along east [expr {$north - $control_span}] [expr {$north + $control_span}] $controls
place_along east [expr {$north + $control_span}] $top [lrange $data 64 127]

# Clock, reset and test controls on the south edge below the channel west of the timer, which is
# central to the lanes
lassign [dict get $layout gap_b] gap_x0 gap_x1
place_along south $gap_x0 $gap_x1 [list rst_n scan_mode clk scan_en]

# Register ring and its scan chain below the timer, where the ring node sits in the south band
lassign [dict get $layout timer] timer_x0 timer_x1
lassign [dict get $layout timer_logic] logic_x0 logic_x1
set ring [concat [port_bits ring_clk] [port_bits ring_rst_n] [port_bits ring_in_valid] [port_bits ring_in_data] \
                 [port_bits ring_out_valid] [port_bits ring_out_data] \
                 [lindex [port_bits scan_in] 15] [lindex [port_bits scan_out] 15]]
place_along south $timer_x0 $logic_x1 $ring

# Core scan chains: inputs below the west lanes, outputs below the east lanes
lassign [dict get $layout lanes_ab] west_x0 west_x1
lassign [dict get $layout lanes_cd] east_x0 east_x1
place_along south $west_x0 $west_x1 [lrange [port_bits scan_in] 0 14]
place_along south $east_x0 $east_x1 [lrange [port_bits scan_out] 0 14]

# Every port must have a place
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} { error "port [$port getName] was not placed" }
}
