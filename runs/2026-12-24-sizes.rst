Cell counts at the first synthesis
==================================

The requirements estimate 16,000 cells for the partition and 16,000 for the
top's own logic. Both levels came out well above that. Figures are Yosys
cell counts after mapping to the IHP library at the slow corner, with SRAMs
and partitions as black boxes.

==========================================  ===========  ===========================
Design                                      Cells        Note
==========================================  ===========  ===========================
``tia_group``                               34,736       27,150 without ABC buffers
``roubaix_tia`` own logic, 4 windows/pin    61,633       55,923 logic cells, 7,540 flops
``roubaix_tia`` own logic, 2 windows/pin    58,057       53,052 logic cells, 7,212 flops
``window_array``, 2 windows per pin         11,000       unit synthesis
``window_array``, 4 windows per pin         14,836       unit synthesis
``window_array``, 6 windows per pin         18,692       unit synthesis
``record_writer``                           6,729        unit synthesis
``merge4``                                  11,970       unit synthesis
==========================================  ===========  ===========================

``WINDOWS_PER_PIN`` moves the top by about 1,900 cells per window. Two
windows per pin bring the top nearest 16,000, but even then it stays about
three times over, because ``merge4`` (46 registered 40-bit comparisons and
1,408 queue bits) and the 16-record queue of ``record_writer`` do not depend
on it. The first pass kept the planned 4, since the bench's window cases
used windows 2 and 3. The second pass sets 2, the setting nearest 16,000,
with the bench's window cases following the parameter.

Neither level was padded or cut to reach an estimate.
