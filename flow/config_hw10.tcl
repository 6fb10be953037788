# outline: one revision, so the scan pins spread over the whole north edge
set utilization(narrow) $utilization(base)

# spine sized from its logic at the part's density
set spine_density 0.42

# the strip between the macro rows is 57 um tall and holds channel logic
set strip_open 1
