/\.STAGES(3)/{N;s/\.STAGES(3)\(\n *) u_ack_sync\)/.STAGES(2)\1/}
/\.STAGES(3)/{N;s/\.STAGES(3)\(\n *) u_request_sync\)/.STAGES(2)\1/}
