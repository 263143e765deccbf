import sys

sys.path.insert(0, "flow")
from partitions import bind_three_rows

bind_three_rows(ctx)
