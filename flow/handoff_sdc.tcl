set_thread_count $::env(THREADS)

# both corners, so that each port budget counts from the register nearest the
# mean clock arrival at every corner, with the routed parasitics loaded first
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(IN)
read_spef [file rootname $::env(IN)].spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

write_sdc -no_timestamp $::env(OUT)
