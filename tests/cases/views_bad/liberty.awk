# setup of host_rx_symbol[5] to a rising core_clk, rising data, made 20% larger
/pin\("host_rx_symbol\[5\]"\)/ { pin = 1 }
pin && /timing_type : setup_rising;/ { setup = 1 }
setup && /rise_constraint/ { rise = 1 }
rise && /values\("/ {
  match($0, /"[^"]*"/)
  value = substr($0, RSTART + 1, RLENGTH - 2)
  sub(/"[^"]*"/, sprintf("\"%.5f\"", value * 1.2))
  pin = setup = rise = 0
}
{ print }
