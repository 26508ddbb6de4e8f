# The count is copied at the snapshot pulse itself, one edge ahead of chip time.
s/if (snapshot_request) begin/if (count_snapshot) begin/
