# Set a read's pending bit as soon as its completion arrives, before the Data FIS is acknowledged.
# expect: SDB bit before the last Data FIS is acknowledged
s/    if context\[t\].direction = WRITE | context\[t\].data_done then/    if true then/
