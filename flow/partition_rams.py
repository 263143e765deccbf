import sys

sys.path.insert(0, "flow")
from partitions import bind_rams

bind_rams(ctx)
