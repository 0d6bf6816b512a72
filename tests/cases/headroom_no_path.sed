s/^permit fixed any ports:beam_permit permit$/permit fixed ports:adc_sample* ports:beam_permit permit/
