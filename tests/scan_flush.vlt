`verilator_config
hier_block -module "vcn_tile"
