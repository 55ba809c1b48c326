s/pin("csr_ack")/pin("csr_ack_renamed")/
