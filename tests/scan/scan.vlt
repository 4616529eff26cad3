`verilator_config
hier_block -module "corr_part"
