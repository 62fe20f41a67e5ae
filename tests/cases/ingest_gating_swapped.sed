# Entry 1 of the beat buffer loads on the enable of entry 2
s/\.enable      (entry_load\[entry\])/.enable      (entry_load[entry == 1 ? 2 : entry])/
