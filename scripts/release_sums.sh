#!/usr/bin/env bash
# Releases 1.1 and 1.2 rebuilt exactly: their final netlists and DEF against
# the checksums in scripts/release_sums.txt. --write writes that list from
# build/ (with a note on where the build came from), --self-test shows the check failing on a changed file.
set -uo pipefail
cd "$(dirname "$0")/.."

list=scripts/release_sums.txt
files=(
  build/nlm_tile/13_final.v build/nlm_tile/13_final.def
  build/nlm_top/13_final.v build/nlm_top/13_final.def
  build/nlm_top_eco/final.v build/nlm_top_eco/final.def
)

check() {
  local list=$1 root=$2 status=0 count=0
  while read -r sum file; do
    case $sum in ''|'#'*) continue ;; esac
    count=$((count + 1))
    if [ ! -f "$root/$file" ]; then
      echo "release_sums: $file is missing"
      status=1
    elif [ "$(sha256sum < "$root/$file" | cut -d' ' -f1)" != "$sum" ]; then
      echo "release_sums: $file differs from its released checksum"
      status=1
    fi
  done < "$list"
  if [ $count -ne ${#files[@]} ]; then
    echo "release_sums: $list holds $count checksums, not ${#files[@]}"
    status=1
  fi
  return $status
}

case ${1:-} in
  --write)
    {
      echo "# sha256 of the final netlists and DEF of releases 1.1 and 1.2, written by"
      echo "# scripts/release_sums.sh --write from ${2:-the build of commit $(git rev-parse --short HEAD)}"
      for file in "${files[@]}"; do
        echo "$(sha256sum < "$file" | cut -d' ' -f1) $file"
      done
    } > $list
    echo "release_sums: wrote $list"
    ;;
  --self-test)
    work=$(mktemp -d)
    trap 'rm -rf "$work"' EXIT
    for file in "${files[@]}"; do
      mkdir -p "$work/$(dirname "$file")"
      echo "$file" > "$work/$file"
    done
    for file in "${files[@]}"; do
      echo "$(sha256sum < "$work/$file" | cut -d' ' -f1) $file"
    done > "$work/list"
    if ! check "$work/list" "$work" > /dev/null; then
      echo "release_sums self-test: FAIL, matching files were rejected"
      exit 1
    fi
    echo changed >> "$work/${files[3]}"
    if check "$work/list" "$work" > /dev/null; then
      echo "release_sums self-test: FAIL, a changed file passed"
      exit 1
    fi
    echo "${files[3]}" > "$work/${files[3]}"
    rm "$work/${files[0]}"
    if check "$work/list" "$work" > /dev/null; then
      echo "release_sums self-test: FAIL, a missing file passed"
      exit 1
    fi
    echo "release_sums self-test: PASS, a changed and a missing file fail"
    ;;
  '')
    if [ ! -f $list ]; then
      echo "release_sums: FAIL, $list is missing"
      exit 1
    fi
    if check $list .; then
      echo "release_sums: PASS, ${#files[@]} files of releases 1.1 and 1.2 equal their released checksums"
    else
      echo "release_sums: FAIL"
      exit 1
    fi
    ;;
  *)
    echo "usage: $0 [--write | --self-test]" >&2
    exit 2
    ;;
esac
