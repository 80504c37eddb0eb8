# ==========================================================================
# check_reports.py -- reading the reports of the check sessions
# ==========================================================================

from pathlib import Path


class ReportError(Exception):
    pass


def read_rows(path, columns=None):
    """Rows of a report as lists of words, without its header and comment
    lines. A report that lacks its closing 'end' line was cut short and is
    refused."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = [line.split() for line in path.read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    if not lines or lines[-1] != ["end"]:
        raise ReportError(f"{path} has no end line")
    rows = lines[:-1]
    if columns is not None:
        if not rows or rows[0][:len(columns)] != columns:
            raise ReportError(f"{path} does not start with the header {' '.join(columns)}")
        rows = rows[1:]
    return rows


def number(word, path):
    try:
        return float(word)
    except ValueError:
        raise ReportError(f"{path}: '{word}' is not a number") from None


def fields(path):
    """Report of name and value lines, as a dictionary of word lists."""
    return {row[0]: row[1:] for row in read_rows(path)}
