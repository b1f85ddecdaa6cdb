#!/bin/sh
# Write the short excerpt of a signoff run's console log that a run record keeps: each group's verdict line and
# the lines of its failed items, cut at 240 characters.
# usage: runs/r10/make_excerpt.sh LOG TITLE > runs/r10/NAME.txt
echo "# $2"
echo "# excerpt of the console log, written by runs/r10/make_excerpt.sh"
awk '/^(PASS|FAIL|OPEN|ERROR|N\/A|SIGNOFF)/{print; p=/^(FAIL|OPEN|ERROR)/; next} p && /^ *(fail|error) /' "$1" | cut -c1-240
