# Clock tree tuning after the tree is built

# Even out the trees between gated and free branches, which the builder
# balances only coarsely, ahead of hold repair
repair_clock_tree -max_skew 40 -rounds 3
