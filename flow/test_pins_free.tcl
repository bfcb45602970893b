# Test pins free for design repair
# scan_en reaches every scan flop and test_mode every clock gate and reset
# bypass. Held constant by the functional constraints, their nets are passed
# over by repair_design and would keep a fanout of over 11,000, so the case
# analysis is lifted while the nets are buffered.
unset_case_analysis [get_ports {scan_en test_mode}]
