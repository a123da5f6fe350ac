# post-route repair
# Hold at the bank inputs is judged on extracted wires, and the banks ask for 50 ps at every
# corner, so one round of repair runs on them.
repair_routed 0 10
