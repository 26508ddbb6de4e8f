# The activity toggle leaves the chip reset through the capture side's synchronizer, so it stands still for the first edges after the reset.
/^  \/\/ activity toggle$/,/^  end$/s/negedge direct_rst_n/negedge chip_rst_n/
/^  \/\/ activity toggle$/,/^  end$/s/if (!direct_rst_n)/if (!chip_rst_n)/
