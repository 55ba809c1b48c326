/^  PIN csr_ack$/,/^  END csr_ack$/s/DIRECTION OUTPUT/DIRECTION INPUT/
