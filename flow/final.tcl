source flow/setup.tcl

set out $::env(STAGE_DIR)
file mkdir $out

read_db $::env(ROUTE_DB)

# HAND-OFF VIEWS
write_db $out/fwt.odb
write_def $out/fwt.def
write_verilog $out/fwt.v
