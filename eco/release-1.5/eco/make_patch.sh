#!/bin/sh
# Writes the patch that turns the trunk tree $1 into the changed tree $2, with
# paths a/ and b/ so that patch -p1 applies it from the project root.
set -e
if [ $# -ne 2 ]; then
	echo "usage: $0 TRUNK_TREE CHANGED_TREE > eco/NAME.patch" >&2
	exit 2
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
ln -s "$(realpath "$1")" "$work/a"
ln -s "$(realpath "$2")" "$work/b"
cd "$work"
status=0
LC_ALL=C TZ=UTC diff -ruN -x build -x .git -x __pycache__ -x '*.pyc' a/ b/ || status=$?
# diff exits 1 when the trees differ, which is the normal case here
[ $status -le 1 ]
