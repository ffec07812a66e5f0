# The lookup and maintenance inputs may reach the slice pins no later than 300 ps, which the
# routed spine misses.
s/^set spine_pin_late .*/set spine_pin_late 300/
