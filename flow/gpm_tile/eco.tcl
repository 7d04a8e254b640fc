# changes to the routed tile, applied by the final stage before extraction; none
