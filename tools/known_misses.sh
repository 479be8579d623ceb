# Known misses of a unit step, sourced by its run script from the repository root.
# A case listed as STEP/NAME in tests/known_misses.txt still runs, and its failure does not
# fail the step as long as every error line holds each fragment of the reason that is in
# backquotes.

# usage: known_miss_reason STEP NAME
known_miss_reason() {
  [ -f tests/known_misses.txt ] || return 0
  awk -v name="$1/$2" '$1 == name { sub(/^[^ \t]+[ \t]+/, ""); print; exit }' tests/known_misses.txt
}

# usage: known_miss_explained LOG REASON ERROR_PATTERN (grep -E)
known_miss_explained() {
  local log=$1 reason=$2 pattern=$3 fragment
  grep -qE -- "$pattern" "$log" || return 1
  while IFS= read -r fragment; do
    [ -z "$fragment" ] && continue
    grep -E -- "$pattern" "$log" | grep -vqF -- "$fragment" && return 1
  done < <(grep -o '`[^`]*`' <<< "$reason" | tr -d '`')
  return 0
}
