# A start whose run wrote no marker keeps its entry, and the next start appends a second entry with the same number.
s/    replace = push & newest_match;/    replace = 1'b0;/
s/    extend = push & !newest_match & taken_valid/    extend = push \& taken_valid/
s/    append = push & !newest_match & !taken_valid/    append = push \& !taken_valid/
