// Toggles and time high of every signal bit of a VCD, read while the simulator still writes it.
// The part already read is punched out of the file, so a dump of a few GB holds only tens of MB of
// disk at a time. The file DONE appears once the writer has ended.

#define _GNU_SOURCE
#include <errno.h>
#include <fcntl.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>
#include <unistd.h>

#define BUFFER_SIZE (16u << 20)
#define PUNCH_STEP (64u << 20)

static void fail(const char *format, const char *text) {
  fprintf(stderr, "vcd_activity: ");
  fprintf(stderr, format, text);
  fputc('\n', stderr);
  exit(1);
}

// Codes of variables, hashed to their first slot and width
typedef struct {
  char *code;
  uint32_t slot;
  uint32_t width;
} Entry;

static Entry *table;
static size_t table_size;
static size_t table_used;

static uint64_t hash(const char *text, size_t length) {
  uint64_t value = 1469598103934665603ull;
  for (size_t i = 0; i < length; i++) {
    value = (value ^ (unsigned char)text[i]) * 1099511628211ull;
  }
  return value;
}

static Entry *find(const char *code, size_t length) {
  size_t index = hash(code, length) & (table_size - 1);
  while (table[index].code) {
    if (strlen(table[index].code) == length && memcmp(table[index].code, code, length) == 0) {
      return &table[index];
    }
    index = (index + 1) & (table_size - 1);
  }
  return &table[index];
}

static void grow_table(void) {
  Entry *old = table;
  size_t old_size = table_size;
  table_size = table_size ? table_size * 2 : 1u << 16;
  table = calloc(table_size, sizeof(Entry));
  if (!table) {
    fail("%s", "out of memory");
  }
  for (size_t i = 0; i < old_size; i++) {
    if (old[i].code) {
      *find(old[i].code, strlen(old[i].code)) = old[i];
    }
  }
  free(old);
}

// Slots: one per bit, with the names that share it
static uint8_t *value;
static uint64_t *toggles;
static uint64_t *high;
static uint64_t *rise;
static uint32_t slot_count;
static uint32_t slot_capacity;

typedef struct {
  char *name;
  uint32_t slot;
} Name;

static Name *names;
static size_t name_count;
static size_t name_capacity;

static void add_name(char *name, uint32_t slot) {
  if (name_count == name_capacity) {
    name_capacity = name_capacity ? name_capacity * 2 : 1u << 16;
    names = realloc(names, name_capacity * sizeof(Name));
    if (!names) {
      fail("%s", "out of memory");
    }
  }
  names[name_count].name = name;
  names[name_count].slot = slot;
  name_count++;
}

static uint32_t new_slots(uint32_t width) {
  while (slot_count + width > slot_capacity) {
    slot_capacity = slot_capacity ? slot_capacity * 2 : 1u << 16;
    value = realloc(value, slot_capacity);
    toggles = realloc(toggles, slot_capacity * sizeof(uint64_t));
    high = realloc(high, slot_capacity * sizeof(uint64_t));
    rise = realloc(rise, slot_capacity * sizeof(uint64_t));
    if (!value || !toggles || !high || !rise) {
      fail("%s", "out of memory");
    }
  }
  uint32_t first = slot_count;
  for (uint32_t i = 0; i < width; i++) {
    value[first + i] = 'x';
    toggles[first + i] = 0;
    high[first + i] = 0;
    rise[first + i] = 0;
  }
  slot_count += width;
  return first;
}

// $var TYPE WIDTH CODE NAME [RANGE] $end; a vector's bits take the slots from its most significant
static void declare(char **words, int count) {
  if (count < 5) {
    fail("%s", "short $var declaration");
  }
  const char *type = words[1];
  if (!strcmp(type, "real") || !strcmp(type, "parameter") || !strcmp(type, "event") ||
      !strcmp(type, "integer") || !strcmp(type, "realtime")) {
    return;
  }
  uint32_t width = (uint32_t)strtoul(words[2], NULL, 10);
  const char *code = words[3];
  const char *name = words[4][0] == '\\' ? words[4] + 1 : words[4];
  const char *range = count > 5 && words[5][0] == '[' ? words[5] : "";
  if (width == 0) {
    fail("zero-width variable %s", name);
  }
  if (2 * (table_used + 1) > table_size) {
    grow_table();
  }
  Entry *entry = find(code, strlen(code));
  int shared = entry->code != NULL;
  if (shared && entry->width != width) {
    fail("code of variable %s shared at another width", name);
  }
  if (!shared) {
    entry->code = strdup(code);
    entry->width = width;
    entry->slot = new_slots(width);
    table_used++;
  }
  long msb = 0;
  long lsb = 0;
  if (width > 1 && sscanf(range, "[%ld:%ld]", &msb, &lsb) != 2) {
    fail("vector %s has no range", name);
  }
  if (width > 1 && (uint32_t)labs(msb - lsb) + 1 != width) {
    fail("vector %s has a range of another width", name);
  }
  for (uint32_t bit = 0; bit < width; bit++) {
    char *full;
    if (width == 1) {
      full = malloc(strlen(name) + strlen(range) + 1);
      sprintf(full, "%s%s", name, strchr(range, ':') ? "" : range);
    } else {
      long index = msb >= lsb ? msb - (long)bit : msb + (long)bit;
      full = malloc(strlen(name) + 24);
      sprintf(full, "%s[%ld]", name, index);
    }
    add_name(full, entry->slot + bit);
  }
}

static uint64_t now;
static uint64_t changes;

static inline void change(uint32_t slot, uint8_t next) {
  uint8_t old = value[slot];
  if (next == old) {
    return;
  }
  changes++;
  if (next == '1') {
    if (old == '0') {
      toggles[slot]++;
    }
    rise[slot] = now;
  } else if (old == '1') {
    high[slot] += now - rise[slot];
    if (next == '0') {
      toggles[slot]++;
    }
  }
  value[slot] = next;
}

static uint8_t level(char c) {
  switch (c) {
    case '0': return '0';
    case '1': return '1';
    case 'z': case 'Z': return 'z';
    default: return 'x';
  }
}

// Header state
static int in_header = 1;
static char *header_text;
static size_t header_length;
static size_t header_capacity;
static char timescale[64] = "";

static void header_line(const char *line, size_t length) {
  if (header_length + length + 2 > header_capacity) {
    header_capacity = (header_length + length + 2) * 2;
    header_text = realloc(header_text, header_capacity);
    if (!header_text) {
      fail("%s", "out of memory");
    }
  }
  memcpy(header_text + header_length, line, length);
  header_length += length;
  header_text[header_length++] = ' ';
  header_text[header_length] = 0;

  // A command is complete at its $end
  if (!strstr(header_text, "$end")) {
    return;
  }
  char *words[16];
  int count = 0;
  for (char *word = strtok(header_text, " \t\r"); word; word = strtok(NULL, " \t\r")) {
    if (!strcmp(word, "$end")) {
      break;
    }
    if (count < 16) {
      words[count++] = word;
    }
  }
  if (count > 0) {
    if (!strcmp(words[0], "$var")) {
      declare(words, count);
    } else if (!strcmp(words[0], "$timescale")) {
      timescale[0] = 0;
      for (int i = 1; i < count; i++) {
        strncat(timescale, words[i], sizeof timescale - strlen(timescale) - 1);
      }
    } else if (!strcmp(words[0], "$enddefinitions")) {
      in_header = 0;
    }
  }
  header_length = 0;
}

static void body_line(char *line, size_t length) {
  if (length == 0) {
    return;
  }
  char first = line[0];
  if (first == '#') {
    now = strtoull(line + 1, NULL, 10);
  } else if (first == '0' || first == '1' || first == 'x' || first == 'X' || first == 'z' || first == 'Z') {
    size_t code_length = length - 1;
    while (code_length && (line[code_length] == ' ' || line[code_length] == '\r')) {
      code_length--;
    }
    Entry *entry = find(line + 1, code_length);
    if (!entry->code) {
      line[length] = 0;
      fail("value change of an undeclared code: %s", line);
    }
    change(entry->slot, level(first));
  } else if (first == 'b' || first == 'B') {
    char *space = memchr(line, ' ', length);
    if (!space) {
      line[length] = 0;
      fail("vector change without a code: %s", line);
    }
    size_t bits = (size_t)(space - line) - 1;
    char *code = space + 1;
    size_t code_length = length - (size_t)(code - line);
    while (code_length && (code[code_length - 1] == ' ' || code[code_length - 1] == '\r')) {
      code_length--;
    }
    Entry *entry = find(code, code_length);
    if (!entry->code) {
      line[length] = 0;
      fail("value change of an undeclared code: %s", line);
    }
    // Left extension as the format gives it: 1 extends with 0, x and z with themselves
    uint8_t fill = level(line[1]) == '1' ? '0' : level(line[1]);
    for (uint32_t bit = 0; bit < entry->width; bit++) {
      size_t from_right = entry->width - 1 - bit;
      uint8_t next = from_right < bits ? level(line[1 + bits - 1 - from_right]) : fill;
      change(entry->slot + bit, next);
    }
  } else if (first == 'r' || first == 'R' || first == '$') {
    return;
  } else {
    line[length] = 0;
    fail("unparsed line of the dump: %s", line);
  }
}

static int exists(const char *path) {
  return access(path, F_OK) == 0;
}

int main(int argc, char **argv) {
  if (argc != 4) {
    fprintf(stderr, "usage: vcd_activity DUMP DONE OUT\n");
    return 2;
  }
  int dump = open(argv[1], O_RDWR);
  if (dump < 0) {
    fail("cannot open the dump %s", argv[1]);
  }
  grow_table();
  char *buffer = malloc(BUFFER_SIZE + 1);
  if (!buffer) {
    fail("%s", "out of memory");
  }
  size_t held = 0;
  off_t offset = 0;
  off_t punched = 0;
  int writer_done = 0;
  struct timespec pause = {0, 20000000};

  for (;;) {
    ssize_t got = pread(dump, buffer + held, BUFFER_SIZE - held, offset);
    if (got < 0) {
      fail("cannot read the dump: %s", strerror(errno));
    }

    // Bytes that read as zero have not been written yet: the simulator writes its blocks from
    // several threads, not always in order
    size_t fresh = (size_t)got;
    char *hole = memchr(buffer + held, 0, fresh);
    if (hole) {
      if (writer_done) {
        fail("%s", "the finished dump holds zero bytes");
      }
      fresh = (size_t)(hole - (buffer + held));
    }
    offset += (off_t)fresh;
    held += fresh;

    // Whole lines of the buffer
    size_t start = 0;
    for (;;) {
      char *end = memchr(buffer + start, '\n', held - start);
      if (!end) {
        break;
      }
      size_t length = (size_t)(end - (buffer + start));
      if (in_header) {
        buffer[start + length] = 0;
        header_line(buffer + start, length);
      } else {
        body_line(buffer + start, length);
      }
      start += length + 1;
    }
    memmove(buffer, buffer + start, held - start);
    held -= start;
    if (held == BUFFER_SIZE) {
      fail("%s", "a line of the dump is longer than the buffer");
    }

    // Free what has been read
    off_t consumed = offset - (off_t)held;
    if (consumed - punched >= (off_t)PUNCH_STEP) {
      off_t upto = consumed & ~((off_t)PUNCH_STEP - 1);
      if (fallocate(dump, FALLOC_FL_PUNCH_HOLE | FALLOC_FL_KEEP_SIZE, punched, upto - punched) == 0) {
        punched = upto;
      }
    }

    if (fresh == 0 || hole) {
      if (writer_done) {
        break;
      }
      // The writer's end is checked before the last reads, so that nothing it wrote is missed
      writer_done = exists(argv[2]);
      if (!writer_done) {
        nanosleep(&pause, NULL);
      }
    }
  }
  if (held) {
    buffer[held] = 0;
    body_line(buffer, held);
  }
  if (in_header) {
    fail("%s", "the dump ends before $enddefinitions");
  }

  for (uint32_t slot = 0; slot < slot_count; slot++) {
    if (value[slot] == '1') {
      high[slot] += now - rise[slot];
    }
  }
  FILE *out = fopen(argv[3], "w");
  if (!out) {
    fail("cannot write %s", argv[3]);
  }
  fprintf(out, "# timescale %s\n# end %llu\n# changes %llu\n", timescale, (unsigned long long)now,
          (unsigned long long)changes);
  for (size_t i = 0; i < name_count; i++) {
    fprintf(out, "%s\t%llu\t%llu\n", names[i].name, (unsigned long long)toggles[names[i].slot],
            (unsigned long long)high[names[i].slot]);
  }
  if (fclose(out) != 0) {
    fail("cannot write %s", argv[3]);
  }
  return 0;
}
