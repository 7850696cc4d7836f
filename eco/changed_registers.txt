# Registers whose next-state function the patch changes or adds
u_ring_node.credit_overflow
u_ring_node.ring_out_data[0]
