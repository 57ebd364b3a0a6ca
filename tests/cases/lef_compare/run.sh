#!/bin/sh
# Self-test of scripts/lef_compare.py: a block's abstract (block.lef, written
# for this test) against itself, against a copy with other antenna figures,
# which must pass, and against copies with a moved pin, another size, a
# missing pin, another direction and another obstruction, which must fail.
# Run from the repository's top folder.
set -u
here=tests/cases/lef_compare
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
compare="python3 scripts/lef_compare.py $here/block.lef"
status=0
expect() {
    want=$1 name=$2
    $compare "$work/$name.lef" > "$work/$name.log" 2>&1
    got=$?
    if [ "$got" -eq "$want" ]; then
        echo "pass $name: exit $got"
    else
        echo "FAIL $name: exit $got, expected $want"; cat "$work/$name.log"; status=1
    fi
}
cp $here/block.lef "$work/same.lef"
sed 's/ANTENNAGATEAREA 0.1807/ANTENNAGATEAREA 0.3614/' $here/block.lef > "$work/antenna.lef"
sed 's/RECT  0 50.1 0.72 50.3/RECT  0 60.1 0.72 60.3/' $here/block.lef > "$work/moved_pin.lef"
sed 's/SIZE 100 BY 200/SIZE 100 BY 210/' $here/block.lef > "$work/size.lef"
sed '/PIN y/,/END y/d' $here/block.lef > "$work/missing_pin.lef"
sed 's/DIRECTION OUTPUT/DIRECTION INOUT/' $here/block.lef > "$work/direction.lef"
sed 's/RECT  0 0 100 200/RECT  0 0 100 190/' $here/block.lef > "$work/obstruction.lef"
expect 0 same
expect 0 antenna
expect 1 moved_pin
expect 1 size
expect 1 missing_pin
expect 1 direction
expect 1 obstruction
[ $status -eq 0 ] && echo "lef_compare selftest: all 7 cases as expected"
exit $status
