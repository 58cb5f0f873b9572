# Spare cells taken into use, one instance name a line, the rest of a line free
