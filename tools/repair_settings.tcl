# Router settings ahead of the first repair, kept in the database for the steps after it

# The router's repairs also cure crosstalk on nets into or over hardened
# blocks, by a rule of their own with no limit behind it: at the top that
# put about 13,000 load_slew buffers on nets over the quads at global route
# alone. Sign-off judges slew, capacitance and timing, which repair_design
# and repair_timing still keep, so the cures are turned off.
set_signoff_parts -noise_cures 0
puts "repair settings: [get_signoff_parts]"
