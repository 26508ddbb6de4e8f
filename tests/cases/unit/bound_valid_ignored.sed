# The anchor takes the group's bound whether or not the group still has one.
s/if (bound_valid && time_not_after(early_anchor, bound_time))/if (time_not_after(early_anchor, bound_time))/
