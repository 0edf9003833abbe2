# Even out the tree; signoff holds the port registers within 30 ps of their mean.
repair_clock_tree -max_skew 30
