# Tile views (generated)

These four files are generated, not written by hand. `make tile-views`
writes them from the routed tile (`build/tile`, its `6_final.odb` and
`6_final.spef`) with `flow/abstract/write_lef.tcl` (the abstract LEF) and
`flow/abstract/write_lib.tcl` (Liberty, one corner a session, from
`flow/abstract/ltm_tile_model.sdc`, which has no driving cell on the clock):

| File | Content |
|---|---|
| `ltm_tile.lef` | outline, pins, obstructions and supply pins of `ltm_tile` |
| `ltm_tile_ss.lib` | timing model at the slow corner (WC libraries) |
| `ltm_tile_tt.lib` | timing model at the typical corner (TC libraries) |
| `ltm_tile_ff.lib` | timing model at the fast corner (BC libraries) |

The copies here were written from the tile that `make tile` built at commit
2ccc708 (tile inputs as last changed at dce6129), whose final report read
setup slack +30.26 ps.

The top is synthesized, placed and routed from this folder, so that it
need not wait for the tile's own flow (about an hour). `make tile-views`
writes the views again into `build/tile_views` and fails when they differ
from these; after a change to the tile, copy them here in the same commit.
The tile's layout itself (GDS, netlist, SPEF) is taken from `build/tile`
only where the top needs it: the GDS merge, sign-off and flat timing.
