# a Metal1 piece moved between the rails
s/^Metal1,2.0000,7.5600,Metal1,10.0000,7.5600,/Metal1,2.0000,10.5000,Metal1,10.0000,10.5000,/
