# =============================================================================
# missing_port.sdc  Tile constraints that name a port the tile lacks
# =============================================================================
source constraints/sched_tile.func.sdc

set_input_delay {*}$outside -max $port_budget [get_ports enq_spare]
