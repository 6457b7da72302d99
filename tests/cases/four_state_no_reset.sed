# Lost reset of the drain arbiter's row flags
# target: rtl/top/drain_arbiter.sv
# Drop the reset of has_rows_q, which marks the partitions with complete rows waiting.
/^      has_rows_q <= '0;$/d
