import sys

sys.path.insert(0, "flow")
from partitions import bind_port_rams, bind_rams

bind_rams(ctx)
bind_port_rams(ctx)
