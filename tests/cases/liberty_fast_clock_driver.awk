# a fast model that still holds the clock pins' driver: 22.6 ps, the sg13g2_buf_4 of the constraints
# into core_clk at route-18's fast corner, on every clock-to-output and insertion delay
/^ *pin\("/ { pin = $0 }
/timing_type/ { type = $3 }
/^ *[a-z_]+\(.*\) *\{ *$/ { table = $1 }
(type ~ /^rising_edge;/ || type ~ /_clock_tree_path;/) && table ~ /^cell_(rise|fall)\(/ && /values\(/ {
  match($0, /"[^"]*"/)
  count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
  text = ""
  for (i = 1; i <= count; i++) {
    text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] + 0.0226)
  }
  sub(/"[^"]*"/, "\"" text "\"")
}
{ print }
