# Every table of host_rx_ready a nanosecond or more later
/pin("host_rx_ready")/,/^    pin(/{
/values(/,/);/s/\([,"]\)\([0-9]\)/\11\2/g
}
