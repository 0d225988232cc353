# The three arbiter copies stay separate modules through synthesis, or their
# equal logic is merged into one and the vote sees one copy.
setattr -mod -set keep_hierarchy 1 xbar_arbiter_copy*
