# Kunene-RTI global route estimate

set previous place
source flow/load.tcl

# Route the placed design globally
# The routes only feed the congestion report and are not saved, since the
# clock tree comes first in the real flow.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -allow_congestion -verbose -congestion_report_file $build/place/congestion.rpt

# Report timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
