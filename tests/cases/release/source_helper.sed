# Deliberate damage for the read-back check (make release-check-fails): the
# tile's clock arrival handed back to the sign-off command's helper
/^set outside \[list -clock clk -reference_pin /{
i\
source /opt/signoff/sdc.tcl
s/.*/set outside [at_mean_arrival clk]/
}
