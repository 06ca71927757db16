# Top clocks without port delays

create_clock -name prof_clk -period 1000 [get_ports prof_clk]
foreach q {0 1 2 3} {
  create_clock -name ev_clk$q -period 909 [get_ports ev_clk$q]
}
create_clock -name hclk -period 2000 [get_ports hclk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
