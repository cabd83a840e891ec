`verilator_config
// The tile is built once as its own block, which keeps the gate-level build
// of the block small (a flat build of all 16 tiles did not end in 25 minutes
// and took 23 GB)
hier_block -module "irc_tile"
