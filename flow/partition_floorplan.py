import sys

sys.path.insert(0, "flow")
from partitions import bind_rams, constrain_boxes

bind_rams(ctx)
constrain_boxes(ctx)
