# The anchor queue is held empty from a group reset until the first start after it is done, which drops that start's push.
s/    end else if (group_reset) begin/    end else if (empty_start) begin/
