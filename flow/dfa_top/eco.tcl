# post-route repair
# The routed repair round (repair_routed in the flow library) stopped the partition's detailed
# router twice, so on the top it too runs only with ROUTED_REPAIR=1, and the routed database goes
# on as it is. Nothing here extracts before the database is saved, because extraction drops the
# router's patches.
if {[info exists ::env(ROUTED_REPAIR)]} {
  repair_routed 0 10
}
