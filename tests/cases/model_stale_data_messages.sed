# Let the drive write the data of the tag's previous command.
# expect: host reads data the drive did not write for this command
s/        page\[p\].content.generation := drive\[t\].generation;/        page[p].content.generation := !drive[t].generation;/
