# Ties the test_mode input of every SRAM wrapper low, so that no bypass ever opens
/bucket_ram u_bucket_ram (/,/);/s/\.test_mode\( *\)(test_mode)/.test_mode\1(1'b0)/
/flow_bank u_bank (/,/);/s/\.test_mode\( *\)(test_mode)/.test_mode\1(1'b0)/
