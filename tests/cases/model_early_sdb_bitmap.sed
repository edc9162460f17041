# Set a read's pending bit in stage 4 whether or not its Data FIS is acknowledged.
# expect: SDB bit before the last Data FIS is acknowledged
s/    elsif direction\[a\] = WRITE | data_done\[a\] | done = a then/    elsif true then/
