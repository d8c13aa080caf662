# Drop the parasitics' sentence and list, as in a report written before they were stated
/^The timing reads each level's parasitics from this source:$/,/^Insertion must be/{
/^Insertion must be/!d
}
