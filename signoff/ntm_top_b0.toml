# Run with -D rev=b0, which names it ntm_top-b0 and reads b0's probe views, from the b0 copy of the sources
include = ["signoff/ntm_top.toml"]

# FROZEN
# b0's top is a0's routed top with b0's probe in every instance, so its outline and every pin stay as routed in a0.
# The start is a0's detailed route: the sign-off command refuses a start whose layout equals the final one, as a0's
# final database does (run s36, on t28).
[frozen]
start = "build/ntm_top/results/asap7/ntm_top/a0/5_2_route.odb"
keep = ["pins", "pin_order", "outline"]
