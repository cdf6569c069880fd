#!/usr/bin/env bash
# Hand-off manifest
set -euo pipefail

if [ $# -lt 3 ] || [[ "$1" != write && "$1" != check ]]; then
  echo "usage: handoff_manifest.sh write|check FOLDER LEVEL..." >&2
  exit 2
fi
action="$1"
folder="$2"
shift 2
levels=("$@")
manifest="$folder/manifest.tsv"
header=$'file\tlevel\tcorner_or_mode\tbytes\tsha256\tnote'

if [ ! -d "$folder" ]; then
  echo "handoff_manifest: FAIL, $folder is missing"
  exit 1
fi

# List a level's views with their corner or mode and note
views() {
  local level="$1" other merged=""
  for other in "${levels[@]}"; do
    if [ "$other" != "$level" ] && [ -f "$folder/$level.v" ] && grep -qE "^\s*$other\s" "$folder/$level.v"; then
      merged="$merged, $other layout merged"
    fi
  done
  local spef_note="from the one extraction at finishing with the kit's only rule set (rcx_patterns.rules), so the SS and FF files are equal"
  local lib_note="timing model of the final database and its SPEF, each corner in a session of its own, without port drivers"
  local sdc_note="the mode's constraints as write_sdc gives them on the final database with its SPEF"
  printf '%s\t%s\t%s\n' \
    "$level.odb" - "final database, routed and filled" \
    "$level.gds" - "streamed from the final DEF$merged, the kit's memories as empty cells" \
    "$level.lef" - "abstract from the SS session, occupied layers blocked" \
    "${level}_SS.lib" SS "$lib_note" \
    "${level}_TT.lib" TT "$lib_note" \
    "${level}_FF.lib" FF "$lib_note" \
    "$level.v" - "final netlist without fill and tap cells" \
    "${level}_SS.spef" SS "$spef_note" \
    "${level}_FF.spef" FF "$spef_note" \
    "${level}_func.sdc" func "$sdc_note" \
    "${level}_shift.sdc" shift "$sdc_note"
}

expected=()
declare -A expected_level expected_corner expected_note
for level in "${levels[@]}"; do
  while IFS=$'\t' read -r file corner note; do
    expected+=("$file")
    expected_level[$file]="$level"
    expected_corner[$file]="$corner"
    expected_note[$file]="$note"
  done < <(views "$level")
done

# List what lies beside the manifest and is no view, the logs folder apart
strays() {
  local path name
  while IFS= read -r -d '' path; do
    name="${path#"$folder"/}"
    if [ "$name" = manifest.tsv ] || [ "$name" = logs ] || [ -n "${expected_level[$name]+set}" ]; then
      continue
    fi
    echo "$name"
  done < <(find "$folder" -mindepth 1 -maxdepth 1 -print0 | sort -z)
}

if [ "$action" = write ]; then
  # Stop on a missing, empty or unknown view
  for file in "${expected[@]}"; do
    if [ ! -s "$folder/$file" ]; then
      echo "handoff_manifest: FAIL, $folder/$file is missing or empty"
      exit 1
    fi
  done
  unknown=$(strays)
  if [ -n "$unknown" ]; then
    echo "handoff_manifest: FAIL, not a hand-off view: $(echo $unknown)"
    exit 1
  fi

  # Write one row per view
  {
    echo "# Hand-off views of ${levels[*]}, written by flow/scripts/handoff_manifest.sh"
    echo "$header"
    for file in "${expected[@]}"; do
      bytes=$(stat -L -c %s "$folder/$file")
      sum=$(sha256sum "$folder/$file" | cut -d' ' -f1)
      printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$file" "${expected_level[$file]}" "${expected_corner[$file]}" \
        "$bytes" "$sum" "${expected_note[$file]}"
      echo "handoff_manifest: $file, $bytes bytes" >&2
    done
  } > "$manifest.new"
  mv "$manifest.new" "$manifest"
  echo "handoff_manifest: wrote $manifest, ${#expected[@]} views"
  exit 0
fi

# Check every row against its file
if [ ! -f "$manifest" ]; then
  echo "handoff_manifest: FAIL, $manifest is missing"
  exit 1
fi
findings=0
finding() {
  echo "handoff_manifest: $1"
  findings=$((findings + 1))
}
declare -A listed
seen_header=0
total=0
line_number=0
while IFS= read -r line || [ -n "$line" ]; do
  line_number=$((line_number + 1))
  [[ "$line" == \#* ]] && continue
  if [ "$seen_header" -eq 0 ]; then
    [ "$line" = "$header" ] || finding "line $line_number: header is not '$header'"
    seen_header=1
    continue
  fi
  IFS=$'\t' read -r -a fields <<< "$line"
  if [ "${#fields[@]}" -ne 6 ]; then
    finding "line $line_number: ${#fields[@]} fields, expected 6"
    continue
  fi
  file="${fields[0]}"
  if [ -z "${expected_level[$file]+set}" ]; then
    finding "line $line_number: $file is not a hand-off view"
    continue
  fi
  if [ -n "${listed[$file]+set}" ]; then
    finding "line $line_number: $file is listed twice"
    continue
  fi
  listed[$file]=1
  if [ "${fields[1]}" != "${expected_level[$file]}" ] || [ "${fields[2]}" != "${expected_corner[$file]}" ]; then
    finding "$file: level and corner or mode '${fields[1]} ${fields[2]}', expected '${expected_level[$file]} ${expected_corner[$file]}'"
  fi
  if [ ! -f "$folder/$file" ]; then
    finding "$file is missing"
    continue
  fi
  bytes=$(stat -L -c %s "$folder/$file")
  if [ "$bytes" != "${fields[3]}" ]; then
    finding "$file: $bytes bytes, the manifest says ${fields[3]}"
  fi
  if [ "$(sha256sum "$folder/$file" | cut -d' ' -f1)" != "${fields[4]}" ]; then
    finding "$file: sha256 does not match the manifest"
  fi
  total=$((total + bytes))
done < "$manifest"
[ "$seen_header" -eq 1 ] || finding "$manifest has no header"
for file in "${expected[@]}"; do
  [ -n "${listed[$file]+set}" ] || finding "$file is not in the manifest"
done
for name in $(strays); do
  finding "$name is in the folder but not in the manifest"
done

if [ "$findings" -ne 0 ]; then
  echo "handoff_manifest: FAIL, $findings finding(s) in $manifest"
  exit 1
fi
echo "handoff_manifest: PASS, ${#listed[@]} views, $total bytes, every size and sha256 as listed"
