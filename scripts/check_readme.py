import os
import re
import shlex
import subprocess
import sys
from urllib.parse import unquote

MAX_LINES = 150
TITLE_FOLDERS = ("doc", "runs")
PATH_PREFIXES = ("rtl/", "tb/", "constraints/", "flow/", "scripts/", "signoff/", "views/", "trials/",
                 "tests/", "doc/", "runs/", ".ci/")
MAKE_TIMEOUT = 60

FENCE = re.compile(r"^ {0,3}(`{3,}|~{3,})")
TICKS = re.compile(r"(?<!`)`+(?!`)")
LINK_TARGET = re.compile(r"\]\(\s*(<[^>\n]*>|[^\s()]*(?:\([^\s()]*\)[^\s()]*)*)"
                         r"(?:\s+(?:\"[^\"]*\"|'[^']*'|\([^)]*\)))?\s*\)")
REFERENCE_USE = re.compile(r"\]\[([^\]]*)\]")
REFERENCE_DEFINITION = re.compile(r"^ {0,3}\[([^\]]+)\]:\s*(<[^>]*>|\S+)", re.M)
HTML_TARGET = re.compile(r"<(img|a)\b[^>]*?\b(?:src|href)\s*=\s*\"([^\"]*)\"", re.I)
ITALIC = re.compile(r"(?<![*\w])\*(?=[^\s*])([^*]+?)(?<=[^\s*])\*(?![*\w])")
ADORNMENT = re.compile(r"([=\-~^])\1*")
MARKDOWN_HEADING = re.compile(r"^ {0,3}#{1,6}\s+(.*?)(?:\s+#+)?\s*$")
VARIABLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_.]*[:+?!]?=")
PLACEHOLDER = re.compile(r"(?<![A-Za-z0-9])[A-Z][A-Z0-9_]*[A-Z](?![a-z0-9])|[*?\[\]{}<>$]")

problems = []


def fail(message):
    problems.append(message)


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def squeeze(text):
    return " ".join(text.split())


def split_blocks(name, lines):
    # text blocks between blank lines, and fenced code lines apart
    blocks = []
    code = []
    block = []
    start = 0
    fence = None
    for number, line in enumerate(lines, 1):
        if fence:
            closing = FENCE.match(line)
            if closing and closing.group(1)[0] == fence[0] and len(closing.group(1)) >= len(fence) \
                    and not line.strip().strip(fence[0]):
                fence = None
            else:
                code.append((number, line))
            continue
        opening = FENCE.match(line)
        if opening and not (opening.group(1)[0] == "`" and "`" in line[opening.end():]):
            fence = opening.group(1)
            fence_line = number
        if fence or not line.strip():
            if block:
                blocks.append((start, "\n".join(block)))
                block = []
            continue
        if not block:
            start = number
        block.append(line)
    if block:
        blocks.append((start, "\n".join(block)))
    if fence:
        fail(f"{name}:{fence_line}: the fenced block opened here is never closed")
    return blocks, code


def code_spans(text):
    spans = []
    position = 0
    while True:
        opening = TICKS.search(text, position)
        if not opening:
            return spans
        ticks = opening.group(0)
        closing = re.compile(r"(?<!`)" + ticks + r"(?!`)").search(text, opening.end())
        if not closing:
            position = opening.end()
            continue
        spans.append((opening.start(), closing.end(), squeeze(text[opening.end():closing.start()])))
        position = closing.end()


def masked(text, spans):
    # code spans and escaped characters become blanks, so offsets still give line numbers
    characters = list(text)
    for start, end, _ in spans:
        for index in range(start, end):
            if characters[index] != "\n":
                characters[index] = " "
    for escape in re.finditer(r"\\[\\`*_\[\]()!#<>]", "".join(characters)):
        characters[escape.start()] = characters[escape.start() + 1] = " "
    return "".join(characters)


def opening_bracket(text, closing):
    depth = 0
    for index in range(closing, -1, -1):
        if text[index] == "]":
            depth += 1
        elif text[index] == "[":
            depth -= 1
            if depth == 0:
                return index
    return None


def read_titles(folder):
    titles = set()
    names = [name for name in TITLE_FOLDERS if os.path.isdir(os.path.join(folder, name))]
    if not names:
        fail(f"no {' or '.join(f'{name}/' for name in TITLE_FOLDERS)} folder beside the README to take titles from")
    for name in names:
        for directory, _, files in os.walk(os.path.join(folder, name)):
            for file_name in sorted(files):
                path = os.path.join(directory, file_name)
                if file_name.endswith(".rst"):
                    kind = "rst"
                elif file_name.endswith((".md", ".markdown")):
                    kind = "md"
                else:
                    continue
                try:
                    with open(path, encoding="utf-8") as handle:
                        lines = handle.read().splitlines()
                except (OSError, UnicodeDecodeError) as error:
                    fail(f"cannot read titles from {path}: {error}")
                    continue
                titles.update(rst_titles(lines) if kind == "rst" else markdown_titles(path, lines))
    return titles


def rst_titles(lines):
    titles = set()
    for text, underline in zip(lines, lines[1:]):
        title = text.strip()
        if not title or ADORNMENT.fullmatch(title) or not ADORNMENT.fullmatch(underline.rstrip()):
            continue
        if len(underline.rstrip()) >= len(text.rstrip()):
            titles.add(squeeze(title))
    return titles


def markdown_titles(name, lines):
    titles = set()
    blocks, _ = split_blocks(name, lines)
    for _, block in blocks:
        block_lines = block.split("\n")
        for index, line in enumerate(block_lines):
            heading = MARKDOWN_HEADING.match(line)
            if heading:
                titles.add(squeeze(heading.group(1)))
            elif index == 1 and re.fullmatch(r" {0,3}(=+|-+)\s*", line):
                titles.add(squeeze(block_lines[0]))
    return titles


def read_targets(folder):
    # The goal is the makefile itself, since the default goal would run recipes marked with +.
    command = ["make", "-pRrq", "-f", "Makefile", "Makefile"]
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=MAKE_TIMEOUT)
    except FileNotFoundError:
        return None, "make is not on PATH"
    except subprocess.TimeoutExpired:
        return None, f"make did not finish in {MAKE_TIMEOUT} s"
    error = next((line for line in result.stderr.splitlines() if line.strip()), "")
    if result.returncode not in (0, 1):
        return None, f"make exited with {result.returncode}: {error}"
    lines = result.stdout.splitlines()
    if not any(line.startswith("# Make data base") for line in lines) \
            or not any(line.startswith("# Finished Make data base") for line in lines):
        return None, f"make printed no complete database{': ' + error if error else ''}"

    targets = set()
    patterns = []
    section = None
    previous = ""
    for line in lines:
        if line.startswith("# ") and line[2:] in ("Variables", "Directories", "Implicit Rules", "Files",
                                                  "VPATH Search Paths", "Pattern-specific Variable Values"):
            section = line[2:]
        elif section in ("Implicit Rules", "Files") and line and line[0] not in "#\t ":
            rule = re.match(r"^(.+?)::?(?:\s|$)", line)
            if not rule:
                return None, f"unparsed line in the database of Makefile: {line}"
            if section == "Implicit Rules":
                patterns.extend(rule.group(1).split())
            elif previous != "# Not a target:":
                targets.add(rule.group(1))
        previous = line
    if not targets:
        return None, "no target found in the database of Makefile"
    matchers = [re.compile(re.escape(pattern).replace("%", ".+", 1) + r"\Z") for pattern in patterns]
    return (targets, matchers), None


def make_commands(words):
    commands = []
    for separator in ("&&", "||", ";", "|"):
        words = [word if word != separator else None for word in words]
    command = []
    for word in words + [None]:
        if word is None:
            if command and command[0] == "make":
                commands.append(command[1:])
            command = []
        else:
            command.append(word)
    return commands


def command_goals(arguments):
    goals = []
    skip = False
    for index, word in enumerate(arguments):
        if skip:
            skip = False
        elif re.match(r"-[^-]*[Cf]|--(directory|file|makefile)\b", word):
            return None
        elif word in ("-I", "-o", "-W", "--include-dir", "--old-file", "--what-if"):
            skip = True
        elif word in ("-j", "-l", "--jobs", "--load-average"):
            skip = index + 1 < len(arguments) and re.fullmatch(r"[0-9.]+", arguments[index + 1]) is not None
        elif word.startswith("-") or VARIABLE.match(word) or not word:
            continue
        else:
            goals.append(word)
    return goals


def check_link(folder, where, kind, target, counts):
    target = target.strip()
    if target.startswith("<") and target.endswith(">"):
        target = target[1:-1].strip()
    if re.match(r"https?://", target, re.I):
        counts["external"] += 1
        return
    if target.startswith("#"):
        counts["anchors"] += 1
        return
    counts[kind] += 1
    path = unquote(re.split(r"[#?]", target, maxsplit=1)[0])
    if not path:
        fail(f"{where}: {kind[:-1]} target '{target}' is empty")
        return
    full = os.path.normpath(os.path.join(folder, path.lstrip("/")))
    if os.path.relpath(full, folder).startswith(".."):
        fail(f"{where}: {kind[:-1]} {target} lies outside the README's folder")
    elif not os.path.exists(full):
        fail(f"{where}: {kind[:-1]} {target} does not exist")


def check_path(folder, where, word, counts):
    word = word.strip("\"'(").rstrip(".,;:)\"'")
    if not word.startswith(PATH_PREFIXES):
        return
    if os.path.exists(os.path.join(folder, word)):
        counts["paths"] += 1
        return
    if PLACEHOLDER.search(word):
        # only the part before the placeholder can be checked
        parts = word.split("/")
        fixed = next(index for index, part in enumerate(parts) if PLACEHOLDER.search(part))
        if fixed and not os.path.isdir(os.path.join(folder, *parts[:fixed])):
            fail(f"{where}: path {word} lies in {'/'.join(parts[:fixed])}/, which does not exist")
        counts["placeholders"] += 1
        return
    counts["paths"] += 1
    fail(f"{where}: path {word} does not exist")


def main():
    if len(sys.argv) != 2:
        print("FAIL check_readme: usage: python3 scripts/check_readme.py README.md")
        return 1
    readme = sys.argv[1]
    try:
        with open(readme, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL check_readme: cannot read {readme}: {error}")
        return 1
    folder = os.path.dirname(os.path.abspath(readme))
    counts = dict.fromkeys(["links", "images", "external", "anchors", "titles", "commands", "goals", "paths",
                            "placeholders"], 0)

    blocks, code = split_blocks(readme, lines)
    titles = read_titles(folder)
    targets, target_error = read_targets(folder)
    if target_error:
        fail(f"cannot read the targets of Makefile in {folder}: {target_error}")
    commands = []
    definitions = {}
    references = []

    for start, text in blocks:
        spans = code_spans(text)
        prose = masked(text, spans)

        def where(offset):
            return f"{readme}:{start + text.count(chr(10), 0, offset)}"

        for span_start, _, content in spans:
            try:
                words = shlex.split(content)
            except ValueError:
                words = content.split()
            if words and words[0] == "make":
                commands.append((where(span_start), content, words))
            for word in content.split():
                check_path(folder, where(span_start), word, counts)

        for match in LINK_TARGET.finditer(prose):
            opening = opening_bracket(prose, match.start())
            if opening is None:
                continue
            kind = "images" if opening > 0 and prose[opening - 1] == "!" else "links"
            check_link(folder, where(match.start()), kind, text[match.start(1):match.end(1)], counts)
        for match in HTML_TARGET.finditer(prose):
            kind = "images" if match.group(1).lower() == "img" else "links"
            check_link(folder, where(match.start()), kind, match.group(2), counts)
        for match in REFERENCE_DEFINITION.finditer(prose):
            definitions[squeeze(match.group(1)).lower()] = match.group(2)
            check_link(folder, where(match.start()), "links", match.group(2), counts)
        for match in REFERENCE_USE.finditer(prose):
            opening = opening_bracket(prose, match.start())
            label = match.group(1) or (prose[opening + 1:match.start()] if opening is not None else "")
            references.append((where(match.start()), squeeze(label).lower()))

        for match in ITALIC.finditer(prose):
            title = squeeze(text[match.start(1):match.end(1)])
            counts["titles"] += 1
            if title not in titles:
                fail(f"{where(match.start())}: italic title *{title}* matches no title under doc/ or runs/")

    for number, line in code:
        try:
            words = shlex.split(line, comments=True)
        except ValueError:
            fail(f"{readme}:{number}: cannot split the command {line.strip()}")
            continue
        if words and words[0] == "$":
            words = words[1:]
        if words and words[0] == "make":
            commands.append((f"{readme}:{number}", line.split("#")[0].strip(), words))

    for place, label in references:
        if label not in definitions:
            fail(f"{place}: reference link [{label}] has no definition")

    for place, content, words in commands:
        for arguments in make_commands(words):
            counts["commands"] += 1
            goals = command_goals(arguments)
            if goals is None:
                fail(f"{place}: `{content}` reads another makefile or folder, which is not checked")
                continue
            for goal in goals:
                counts["goals"] += 1
                if targets and goal not in targets[0] and not any(pattern.match(goal) for pattern in targets[1]):
                    fail(f"{place}: make target {goal} (in `{content}`) is not a target of Makefile")

    if len(lines) > MAX_LINES:
        fail(f"{readme} has {len(lines)} lines, more than {MAX_LINES}")

    if problems:
        for problem in problems:
            print(f"FAIL check_readme: {problem}")
        return 1
    print(f"PASS check_readme: {readme}: {counted(counts['links'], 'link')}, {counted(counts['images'], 'image')}, "
          f"{counted(counts['titles'], 'title')}, {counted(counts['goals'], 'make target')}, "
          f"{counted(counts['paths'], 'path')}, {counted(len(lines), 'line')} (at most {MAX_LINES}); "
          f"{counted(counts['external'], 'web link')} and {counted(counts['anchors'], 'anchor')} not followed, "
          f"{counted(counts['placeholders'], 'placeholder path')} checked only up to the placeholder, "
          f"{counted(counts['commands'], 'make command')}, {len(titles)} titles in doc/ and runs/")
    return 0


if __name__ == "__main__":
    sys.exit(main())
