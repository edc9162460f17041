# Open the data phase without the link taking ownership of the page.
# expect: a page the link does not own
s/    page\[p\].link_owns := true;/    page[p].link_owns := false;/
