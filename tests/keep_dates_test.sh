#!/bin/bash
# scripts/keep_dates.py: an unchanged file gets its recorded date back, a changed one keeps its own, and a folder
# that is no git checkout is refused (exit 2), and runs that start together on one build folder all succeed
set -u
script=$(cd "$(dirname "$0")/.." && pwd)/scripts/keep_dates.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
fail() { echo "keep_dates_test: FAIL: $*"; exit 1; }
mkdir -p "$work/repo" "$work/build"
cd "$work/repo" || exit 1
git init -q . && echo a > same.txt && echo b > changed.txt && git add . || exit 1
touch -d '2026-01-01 00:00:00' same.txt changed.txt
python3 "$script" "$work/build" --root "$work/repo" || fail "first run"
old=$(stat -c %Y same.txt)
# a new checkout: both files get a new date, one also new content
touch -d '2026-06-01 00:00:00' same.txt changed.txt
echo c > changed.txt
python3 "$script" "$work/build" --root "$work/repo" || fail "second run"
[ "$(stat -c %Y same.txt)" = "$old" ] || fail "unchanged file did not get its recorded date back"
[ "$(stat -c %Y changed.txt)" != "$old" ] || fail "changed file was given the old date"
# the changed file's new date is now the record
new=$(stat -c %Y changed.txt)
touch -d '2026-09-01 00:00:00' changed.txt
python3 "$script" "$work/build" --root "$work/repo" || fail "third run"
[ "$(stat -c %Y changed.txt)" = "$new" ] || fail "changed file's record was not renewed"
# no git checkout: refused
mkdir -p "$work/plain"
python3 "$script" "$work/build" --root "$work/plain" 2>/dev/null
[ $? -eq 2 ] || fail "a folder that is no git checkout was not refused"
# eight runs at once, five times over: each must succeed (the project's CI starts two makes together)
for i in 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20; do echo "$i" > "file$i.txt"; done
git add . || exit 1
for round in 1 2 3 4 5; do
    pids=""
    for run in 1 2 3 4 5 6 7 8; do
        python3 "$script" "$work/build" --root "$work/repo" > /dev/null 2> "$work/err$run" & pids="$pids $!"
    done
    for pid in $pids; do wait "$pid" || fail "a run among eight at once failed: $(cat "$work"/err*)"; done
done
echo "keep_dates_test: pass"
