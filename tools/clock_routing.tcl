# Every clock net, leaves included, keeps to the layers that the layout script
# names in clock_layers. OpenROAD's clock layer range reaches only the nets
# without register clock pins, so the router's own net setting carries it.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
if {![llength $clock_nets]} {
  error "no clock nets to route"
}
set_net_routing -layers $::clock_layers [get_nets $clock_nets]
puts "clock routing: [llength $clock_nets] nets on $::clock_layers"
