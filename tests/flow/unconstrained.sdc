# Deliberate fault: the clocks alone leave every port without a delay.
create_clock -name core_clk -period 7.2727 [get_ports core_clk]
create_clock -name axil_clk -period 14.5454 [get_ports axil_clk]
create_clock -name pkt_clk -period 8.0 [get_ports pkt_clk]
