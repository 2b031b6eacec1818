# registers whose next state the change of release 1.2 alters; their cones are taken whole from the new synthesis
u_egress*.sent
