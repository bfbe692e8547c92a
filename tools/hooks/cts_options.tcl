# laypnr spends skew on timing unless a limit bounds it. 30 ps leaves the
# router room under the 60 ps limit and keeps the port registers well within
# 30 ps of the mean arrival.
lappend cts_options -max_skew 30
