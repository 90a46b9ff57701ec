# the block's LEF without one pin of media port 2
/^  PIN mp2_ack_id\[3\]$/,/^  END mp2_ack_id\[3\]$/d
