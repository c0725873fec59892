# Detailed route options of the router's own, for revision C's routes

# The route of the patched nets runs without timing: on the held copy the
# held nets carry no timing graph, and the repair that follows the first route
# reads its extraction.
lappend route_options -no_timing
