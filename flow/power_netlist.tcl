read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# the scan stage gives its low tie and the tie's net one name until the chains
# are stitched, which Verilog does not allow, so such a net is renamed here
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

write_verilog $::env(NETLIST)
