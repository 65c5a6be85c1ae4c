foreach lib $::env(GARUT_LIBS) {
  read_liberty $lib
}
read_db $::env(GARUT_ODB)
read_spef $::env(GARUT_SPEF)

# the budgets refer to a register at the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(GARUT_SDC)
write_sdc -no_timestamp $::env(GARUT_OUT)
