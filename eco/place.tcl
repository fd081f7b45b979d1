read_db $::env(ECO_IN)

# the site search of place_sites.py leaves legal locations only, and the
# legalizer is not run, so that it cannot slide a cell under a held wire
check_placement -verbose
global_connect
write_db $::env(ECO_OUT)
