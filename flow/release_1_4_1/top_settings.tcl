# Top settings of release 1.4.1

# Repair on the global routes with 0.5 ns of setup margin
# At 1.0 ns the repair took every endpoint within a nanosecond of the period, 2,484 of them, and put 1,306
# buffers into the north band, where the ECO's detailed route then did not settle (run r141-top-03).
set grt_setup_margin 0.5
