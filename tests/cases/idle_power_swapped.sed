# The idle and full-load windows of a workload run swapped.
s/^FIGURE busy_/FIGURE swap_/
s/^FIGURE idle_/FIGURE busy_/
s/^FIGURE swap_/FIGURE idle_/
