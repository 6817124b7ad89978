# Let a batch take lanes of any number of node results
s/fill_nodes != 3'd4/1'b1/g
