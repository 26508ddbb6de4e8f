# A PERIOD write is refused only while the change pulse is out, not while a pin still has it pending.
s/assign period_busy = period_change | (|period_pending);/assign period_busy = period_change;/
