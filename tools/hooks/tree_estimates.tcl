# Sourced by flow/cts.tcl once the clock trees are built. laypnr's placement estimates put the
# release 1.1 tree 0.12 ns later than its extraction on average, and from 0.08 ns earlier to
# 0.2 ns later branch by branch. With the extraction rules read they came within 0.016 ns (one
# standard deviation) of the extraction, so the SRAM clocks and the balance are judged on them.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
