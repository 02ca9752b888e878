s/^unrouted_nets 0$/unrouted_nets 1/
