# ---------------------------------------------------------------
# synth.sdc   Release 3.0 synthesis-only constraints
# ---------------------------------------------------------------

# The RTL passes scan_in straight to scan_out, and the layout replaces
# that feed-through by the stitched chains. Its 13.25 ns of port budgets
# would miss the 10 ns clock by far, so it is cut at synthesis alone.
set_false_path -from [get_ports {scan_in[*]}] -to [get_ports {scan_out[*]}]
