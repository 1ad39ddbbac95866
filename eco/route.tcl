source flow/setup.tcl

set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports

read_def $out/scratch.def

# ROUTING LAYERS
# Every net but the changed ones is held as special wiring, so the router
# sees them as blockages and touches nothing else. The changed nets stay on
# Metal1 to Metal3, which leaves Via3 and every layer above it as it was.
set_routing_layers -signal Metal2-Metal3
global_route -congestion_report_file $reports/congestion.rpt -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 \
    -output_drc $reports/drc.rpt

write_def $out/scratch_routed.def
