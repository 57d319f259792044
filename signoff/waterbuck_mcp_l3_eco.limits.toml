# Metal-only change to the derivative: the derivative's limits, and no cell added,
# removed, moved or resized against the frozen layout.
include = "signoff/waterbuck_mcp_l3.limits.toml"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
