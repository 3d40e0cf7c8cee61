/^  PIN deq0_valid$/,/^  END deq0_valid$/s/DIRECTION OUTPUT ;/DIRECTION INPUT ;/
