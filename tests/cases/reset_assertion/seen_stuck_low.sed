# The surviving mutant of sign-off's bench: the sampled reset stuck at 0 in the OR
s/assign bus_rst_n = hresetn | bus_reset_seen_n | test_mode;/assign bus_rst_n = hresetn | 1'b0 | test_mode;/
