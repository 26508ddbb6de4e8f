# The anchor takes the last released time whether or not it is still valid.
s/if (last_valid && time_not_after(chip_candidate, last_time))/if (time_not_after(chip_candidate, last_time))/
