# The host stream budgets 25 ps smaller, and host_rx_ready misspelt
s/-max 425 /-max 400 /
s/get_ports {host_rx_ready}/get_ports {host_rx_redy}/
