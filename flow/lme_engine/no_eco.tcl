# Engine route without the timing ECO (ENGINE_ECO=0)

source flow/common/open.tcl

read_db $build/droute.odb
save_checkpoint route
