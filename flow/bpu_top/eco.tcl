# Top post-route ECO

# Repair hold under 10 ps as the flow extracts it. The closing run read 0.0 ps at FF from scan_in[21] to
# u_bank3/scan_in[0], and sign-off read -4.5 ps on the same path.
set hold_floor 10
