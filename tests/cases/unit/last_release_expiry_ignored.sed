# The anchor takes the last released time whether or not it is still valid.
s/if (last_valid && time_before(chip_candidate, last_time))/if (time_before(chip_candidate, last_time))/
