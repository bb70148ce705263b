source flow/common/load.tcl
read_kit_lefs
read_def $::env(ECO_DEF)
write_db $::env(ECO_DB)
