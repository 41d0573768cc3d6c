# A mode SDC that still sources a file outside the view set
create_clock -name clk -period 1000 [get_ports clk]
source /opt/signoff/sdc.tcl
