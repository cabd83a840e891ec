`verilator_config
// The tile is built once as its own block, which keeps the gate-level build
// of the block small (a flat build of all 16 tiles did not end in 25 minutes
// and took 23 GB)
hier_block -module "irc_tile"
// The block's own trace is not declared in the dump, yet its changes were
// written under codes of the top's nets, which then toggled with the tile's
// clock stopped; so the block is not traced, and the renamed copies are
tracing_off -file "*/irc_tile.v"
