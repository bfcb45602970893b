# Test pins held again after design repair
set_case_analysis 0 [get_ports {scan_en test_mode}]
